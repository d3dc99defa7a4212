# power of a stage at the workload run's activity, by unit and class
POWER_RESULTS ?= $(RESULTS)
POWER_REPORTS ?= $(REPORTS)
POWER_DIR ?= $(FLOW_DIR)/power
POWER_ACTIVITY ?= $(POWER_DIR)/workload.activity
POWER_SAIF := $(POWER_DIR)/workload.saif
STAGE ?= final

power_db_place := 3_place
power_db_cts := 4_cts
power_db_final := 6_final
POWER_DB = $(power_db_$(STAGE))

.PHONY: power-activity power-report power-report-negative

power-activity: $(POWER_ACTIVITY)

# the bench as sign-off runs it, with a trace module bound in
$(POWER_DIR)/workload.activity: $(BENCH_FILES) tests/bench/power_trace.sv rtl/frangipani_drx.sv $(BENCH_RTL) \
		scripts/power_activity.py
	@mkdir -p $(POWER_DIR)
	$(SIM_SAIF_BUILD) -j 3 --top-module $(BENCH_TOP) +define+FUNCTIONAL --timescale 1ns/1ps -Mdir $(POWER_DIR)/obj \
		$(BENCH_FILES) tests/bench/power_trace.sv rtl/frangipani_drx.sv $(BENCH_RTL) $(BENCH_MODELS) \
		> $(POWER_DIR)/build.log 2>&1 || (tail -n 20 $(POWER_DIR)/build.log; exit 1)
	rm -f $(POWER_SAIF)
	$(POWER_DIR)/obj/V$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD) +saif=$(abspath $(POWER_SAIF)) \
		> $(POWER_DIR)/workload.log 2>&1
	test "$$(grep -v "^- " $(POWER_DIR)/workload.log | tail -n 1)" = "BENCH PASS"
	$(PYTHON) scripts/power_activity.py $(POWER_SAIF) $@ --scope $(BENCH_TOP)/dut

power-report: $(POWER_ACTIVITY)
	@test -n "$(POWER_DB)" || { echo "power-report: FAIL, STAGE must be place, cts or final"; exit 1; }
	@mkdir -p $(POWER_DIR) $(POWER_REPORTS)
	LAYOUT_DB=$(POWER_RESULTS)/$(POWER_DB).odb LAYOUT_SDC=$(POWER_RESULTS)/$(POWER_DB).sdc POWER_STAGE=$(STAGE) \
		POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SDC=$(POWER_DIR)/$(POWER_DB).sdc POWER_SPEF=$(abspath $(POWER_DIR))/$(POWER_DB).spef \
		$(PNR_RUN) flow/power_report.tcl > $(POWER_DIR)/power_$(STAGE).log 2>&1 \
		|| { tail -n 3 $(POWER_DIR)/power_$(STAGE).log; exit 1; }
	sed -n '/^power of /,$$p' $(POWER_DIR)/power_$(STAGE).log > $(POWER_REPORTS)/power_$(STAGE).txt
	grep -q "^total .* mW" $(POWER_REPORTS)/power_$(STAGE).txt
	tail -n 2 $(POWER_REPORTS)/power_$(STAGE).txt

# the report must fail on activity without its duration, on activity that
# misses a unit's registers, and on a unit of the simulation absent from the
# layout; each case runs at placement
POWER_NEGATIVE := $(POWER_DIR)/negative

define power_negative_case
	@mkdir -p $(POWER_NEGATIVE)
	$(2) $(POWER_ACTIVITY) > $(POWER_NEGATIVE)/$(1).activity
	$(MAKE) --no-print-directory power-report STAGE=place POWER_ACTIVITY=$(POWER_NEGATIVE)/$(1).activity \
		POWER_DIR=$(POWER_NEGATIVE)/$(1) POWER_REPORTS=$(POWER_NEGATIVE)/$(1) > $(POWER_NEGATIVE)/$(1).txt 2>&1; \
		test $$? -ne 0 && grep -q "$(3)" $(POWER_NEGATIVE)/$(1).txt && echo "PASS power report fails on $(1)"
endef

power-report-negative: $(POWER_ACTIVITY)
	$(call power_negative_case,no_duration,sed -e 1d,has no duration line)
	$(call power_negative_case,no_bist,grep -v "^u_bist\.",no simulated activity for [0-9]* flops)
	$(call power_negative_case,ghost_unit,sed -e '$$a u_ghost.q 0.1 0.5',units of the simulation not in the layout: u_ghost)
