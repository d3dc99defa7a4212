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

.PHONY: power-activity power-nets power-report power-report-negative power-flops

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

# the stage's netlist on the same bench and run, with the cell and SRAM
# models copied so that only the netlist's own nets are traced
POWER_NETS ?= $(POWER_DIR)/$(POWER_DB).nets
POWER_NETS_TIMEOUT := 1800

power-nets: $(POWER_NETS)

$(POWER_DIR)/%.nets: $(POWER_RESULTS)/%.odb $(BENCH_FILES) tests/bench/power_trace_nets.sv scripts/power_activity.py
	@mkdir -p $(POWER_DIR)/$*/models
	LAYOUT_DB=$< LAYOUT_NETLIST=$(POWER_DIR)/$*/netlist.v $(PNR_RUN) flow/write_netlist.tcl \
		> $(POWER_DIR)/$*/netlist.log 2>&1 || { tail -n 5 $(POWER_DIR)/$*/netlist.log; exit 1; }
	for model in $(BENCH_MODELS); do \
		{ echo "$(SIM_TRACE_OFF)"; cat $$model; } > $(POWER_DIR)/$*/models/$$(basename $$model) || exit 1; \
	done
	$(SIM_SAIF_BUILD) -j 4 --top-module $(BENCH_TOP) +define+FUNCTIONAL --timescale 1ns/1ps -Mdir $(POWER_DIR)/$*/obj \
		$(BENCH_FILES) tests/bench/power_trace_nets.sv $(POWER_DIR)/$*/netlist.v \
		$(addprefix $(POWER_DIR)/$*/models/,$(notdir $(BENCH_MODELS))) \
		> $(POWER_DIR)/$*/build.log 2>&1 || (tail -n 20 $(POWER_DIR)/$*/build.log; exit 1)
	rm -f $(POWER_DIR)/$*/workload.saif
	timeout $(POWER_NETS_TIMEOUT) $(POWER_DIR)/$*/obj/V$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD) \
		+saif=$(abspath $(POWER_DIR)/$*/workload.saif) > $(POWER_DIR)/$*/workload.log 2>&1
	test "$$(grep -v "^- " $(POWER_DIR)/$*/workload.log | tail -n 1)" = "BENCH PASS"
	$(PYTHON) scripts/power_activity.py $(POWER_DIR)/$*/workload.saif $@ --scope $(BENCH_TOP)/dut

power-report: $(POWER_ACTIVITY) $(if $(POWER_DB),$(POWER_NETS))
	@test -n "$(POWER_DB)" || { echo "power-report: FAIL, STAGE must be place, cts or final"; exit 1; }
	@mkdir -p $(POWER_DIR) $(POWER_REPORTS)
	LAYOUT_DB=$(POWER_RESULTS)/$(POWER_DB).odb LAYOUT_SDC=$(POWER_RESULTS)/$(POWER_DB).sdc POWER_STAGE=$(STAGE) \
		POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_NETS=$(POWER_NETS) POWER_SDC=$(POWER_DIR)/$(POWER_DB).sdc POWER_SPEF=$(abspath $(POWER_DIR))/$(POWER_DB).spef \
		$(PNR_RUN) flow/power_report.tcl > $(POWER_DIR)/power_$(STAGE).log 2>&1 \
		|| { tail -n 3 $(POWER_DIR)/power_$(STAGE).log; exit 1; }
	sed -n '/^power of /,$$p' $(POWER_DIR)/power_$(STAGE).log > $(POWER_REPORTS)/power_$(STAGE).txt
	grep -q "^total .* mW" $(POWER_REPORTS)/power_$(STAGE).txt
	tail -n 2 $(POWER_REPORTS)/power_$(STAGE).txt

# the report must fail on activity without its duration, on activity that
# misses a unit's registers, on a unit of the simulation absent from the
# layout, on netlist activity of another run length and on netlist activity
# that misses a unit's nets; each case runs at placement on a filtered copy
# of one of the two tables
POWER_NEGATIVE := $(POWER_DIR)/negative
POWER_NEGATIVE_NETS := $(POWER_DIR)/$(power_db_place).nets

define power_negative_case
	@mkdir -p $(POWER_NEGATIVE)
	$(3) $(if $(filter nets,$(2)),$(POWER_NEGATIVE_NETS),$(POWER_ACTIVITY)) > $(POWER_NEGATIVE)/$(1).$(2)
	$(MAKE) --no-print-directory power-report STAGE=place POWER_DIR=$(POWER_NEGATIVE)/$(1) POWER_REPORTS=$(POWER_NEGATIVE)/$(1) \
		POWER_ACTIVITY=$(if $(filter nets,$(2)),$(POWER_ACTIVITY),$(POWER_NEGATIVE)/$(1).$(2)) \
		POWER_NETS=$(if $(filter nets,$(2)),$(POWER_NEGATIVE)/$(1).$(2),$(POWER_NEGATIVE_NETS)) \
		> $(POWER_NEGATIVE)/$(1).txt 2>&1; \
		test $$? -ne 0 && grep -q "$(4)" $(POWER_NEGATIVE)/$(1).txt && echo "PASS power report fails on $(1)"
endef

power-report-negative: $(POWER_ACTIVITY) $(POWER_NEGATIVE_NETS)
	$(call power_negative_case,no_duration,activity,sed -e 1d,has no duration line)
	$(call power_negative_case,no_bist,activity,grep -v "^u_bist\.",no simulated activity for [0-9]* flops)
	$(call power_negative_case,ghost_unit,activity,sed -e '$$a u_ghost.q 0.1 0.5',units of the simulation not in the layout: u_ghost)
	$(call power_negative_case,short_run,nets,sed -e '1s/ .*/ 1000.000/',lasts 1000.000 ns)
	$(call power_negative_case,no_fft_nets,nets,grep -v "^u_fft\.",no netlist activity for [0-9]* cell outputs)

# each flop's internal power and pin activity after the power report of the
# stage, for a comparison with another per-instance table
# (scripts/power_flops.py FLOPS.tsv INSTANCES.tsv)
power-flops: $(POWER_ACTIVITY) $(if $(POWER_DB),$(POWER_NETS))
	@mkdir -p $(POWER_DIR)
	LAYOUT_DB=$(POWER_RESULTS)/$(POWER_DB).odb LAYOUT_SDC=$(POWER_RESULTS)/$(POWER_DB).sdc POWER_STAGE=$(STAGE) \
		POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_NETS=$(POWER_NETS) POWER_SDC=$(POWER_DIR)/$(POWER_DB).sdc POWER_SPEF=$(abspath $(POWER_DIR))/$(POWER_DB).spef \
		PROBE_OUT=$(POWER_DIR)/flops_$(STAGE).tsv \
		$(PNR_RUN) flow/power_flops.tcl > $(POWER_DIR)/flops_$(STAGE).log 2>&1 \
		|| { tail -n 3 $(POWER_DIR)/flops_$(STAGE).log; exit 1; }
	@echo "flops of $(POWER_DB) in $(POWER_DIR)/flops_$(STAGE).tsv"
