include tools/gatesim.mk

CHECKS_DIR ?= build/checks
CHECKS_RESULTS ?= build/flow/results/ihp-sg13g2/frangipani_drx/base
CHECKS_PYTHON ?= python3
CHECKS_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# layouts of the last stage present
CHECKS_DB ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
CHECKS_CLOCK_DB ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)))
CHECKS_GDS ?= $(CHECKS_RESULTS)/6_final.gds
CHECKS_NETLIST := $(CHECKS_DIR)/netlist.v

# libraries and wire values of each corner, as the layout flow reads them
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHECKS_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CHECKS_SLOW_LIBS := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(CHECKS_MACROS),$(CHECKS_SRAM_LIB)/$(macro)_slow_1p08V_125C.lib)
CHECKS_FAST_LIBS := $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(CHECKS_MACROS),$(CHECKS_SRAM_LIB)/$(macro)_fast_1p32V_m55C.lib)
CHECKS_CLOCK_ARGS = --pnr "$(PNR_RUN)" --slow-libs "$(CHECKS_SLOW_LIBS)" --fast-libs "$(CHECKS_FAST_LIBS)" \
	--rc $(CHECKS_PLATFORM)/setRC.tcl

.PHONY: own-checks checks-netlist check-scan check-reset check-topmetal2 check-clocks check-fill-rules fill-rules \
	check-scan-negative check-reset-negative check-topmetal2-negative check-clocks-negative check-fill-rules-negative \
	check-fill-timing check-fill-timing-negative

own-checks: check-scan check-reset check-topmetal2 check-clocks check-fill-rules check-fill-timing \
	check-scan-negative check-reset-negative check-topmetal2-negative check-clocks-negative check-fill-rules-negative \
	check-fill-timing-negative

# the committed fill rules are the output of their generator
check-fill-rules:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) flow/fill_rules.py $(CHECKS_DIR)/fill.json
	@cmp flow/fill.json $(CHECKS_DIR)/fill.json && echo "check-fill-rules: PASS, flow/fill.json is flow/fill_rules.py's output" \
		|| { echo "check-fill-rules: FAIL, flow/fill.json differs from flow/fill_rules.py's output"; exit 1; }

# and the comparison fails on a copy whose fill spacing was edited by hand
check-fill-rules-negative:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) flow/fill_rules.py $(CHECKS_DIR)/fill_generated.json
	sed '0,/"space_to_non_fill": 0.43/s//"space_to_non_fill": 0.3/' flow/fill.json > $(CHECKS_DIR)/fill_edited.json
	@! cmp -s $(CHECKS_DIR)/fill_edited.json flow/fill.json || { echo "check-fill-rules-negative: FAIL, the edit did not take"; exit 1; }
	@! cmp -s $(CHECKS_DIR)/fill_edited.json $(CHECKS_DIR)/fill_generated.json \
		&& echo "check-fill-rules-negative: PASS, an edited copy differs from the generator's output" \
		|| { echo "check-fill-rules-negative: FAIL, an edited copy was taken as the generator's output"; exit 1; }

# fill rules for the repair stage, written by their generator
fill-rules:
	$(CHECKS_PYTHON) flow/fill_rules.py flow/fill.json

checks-netlist:
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(CHECKS_DB)" || { echo "checks: FAIL, no layout database in $(CHECKS_RESULTS)"; exit 1; }
	@LAYOUT_DB=$(CHECKS_DB) LAYOUT_NETLIST=$(CHECKS_NETLIST) $(PNR_RUN) flow/write_netlist.tcl \
		> $(CHECKS_DIR)/netlist.log 2>&1 || { tail -5 $(CHECKS_DIR)/netlist.log; exit 1; }
	@echo "netlist of $(CHECKS_DB) in $(CHECKS_NETLIST)"

check-scan: checks-netlist
	$(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_NETLIST) --sim "$(SIM_NETLIST)" --work $(CHECKS_DIR)/scan

check-reset: checks-netlist
	$(CHECKS_PYTHON) scripts/reset_check.py $(CHECKS_NETLIST) --sim "$(SIM_NETLIST)" --work $(CHECKS_DIR)/reset

check-topmetal2:
	$(CHECKS_KLAYOUT_PYTHON) scripts/topmetal2.py $(CHECKS_GDS)

check-clocks:
	@test -n "$(CHECKS_CLOCK_DB)" || { echo "check-clocks: FAIL, no database after the clock tree in $(CHECKS_RESULTS)"; exit 1; }
	$(CHECKS_PYTHON) scripts/clock_tree.py $(CHECKS_CLOCK_DB) $(CHECKS_CLOCK_ARGS) --work $(CHECKS_DIR)/clocks

# the small stitched netlist must pass, and fail once with a chain cut at a
# gate and once with a flop whose scan enable is held low
check-scan-negative:
	@mkdir -p $(CHECKS_DIR)/scan_small
	$(CHECKS_PYTHON) scripts/scan_shift.py tests/checks/scan_small.v --top scan_small --sim "$(SIM_NETLIST)" \
		--work $(CHECKS_DIR)/scan_small/stitched > $(CHECKS_DIR)/scan_small/stitched.txt \
		|| { cat $(CHECKS_DIR)/scan_small/stitched.txt; exit 1; }
	sed '/ c6_1 /s/\.SCD(c6_q0)/.SCD(c6_n1)/' tests/checks/scan_small.v > $(CHECKS_DIR)/scan_small/cut.v
	$(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_DIR)/scan_small/cut.v --top scan_small --sim "$(SIM_NETLIST)" \
		--work $(CHECKS_DIR)/scan_small/cut > $(CHECKS_DIR)/scan_small/cut.txt; \
		test $$? -eq 1 && grep "chain 6 passes through sg13g2_nand2_1 c6_nand1" $(CHECKS_DIR)/scan_small/cut.txt
	sed "/ c0_1 /s/\.SCE(se)/.SCE(1'b0)/" tests/checks/scan_small.v > $(CHECKS_DIR)/scan_small/held.v
	$(CHECKS_PYTHON) scripts/scan_shift.py $(CHECKS_DIR)/scan_small/held.v --top scan_small --sim "$(SIM_NETLIST)" \
		--work $(CHECKS_DIR)/scan_small/held > $(CHECKS_DIR)/scan_small/held.txt; \
		test $$? -eq 1 && grep "chain 0: first known output after 2 shifts, expected 3" $(CHECKS_DIR)/scan_small/held.txt

# the flop behind axi_bvalid holds its value, so without a reset it stays unknown
check-reset-negative: checks-netlist
	$(CHECKS_PYTHON) tests/checks/unreset.py $(CHECKS_NETLIST) axi_bvalid $(CHECKS_DIR)/unreset.v
	$(CHECKS_PYTHON) scripts/reset_check.py $(CHECKS_DIR)/unreset.v --sim "$(SIM_NETLIST)" \
		--work $(CHECKS_DIR)/unreset > $(CHECKS_DIR)/unreset.txt; \
		test $$? -eq 1 && grep "unknown axi_bvalid" $(CHECKS_DIR)/unreset.txt

check-topmetal2-negative:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_KLAYOUT_PYTHON) tests/checks/topmetal2_gds.py $(CHECKS_DIR)/topmetal2_bad.gds
	$(CHECKS_KLAYOUT_PYTHON) scripts/topmetal2.py $(CHECKS_DIR)/topmetal2_bad.gds > $(CHECKS_DIR)/topmetal2_bad.txt; \
		test $$? -eq 1 && grep "3.000 um apart over 60.000 um" $(CHECKS_DIR)/topmetal2_bad.txt \
		&& grep "6 shapes on TopMetal2, which belongs to the SoC; TM2.bR broken by 1 pairs" $(CHECKS_DIR)/topmetal2_bad.txt

# a limit of 10 ps on every clock path, which no buffer meets
check-clocks-negative:
	@test -n "$(CHECKS_CLOCK_DB)" || { echo "check-clocks-negative: FAIL, no database after the clock tree in $(CHECKS_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	cp constraints/func.sdc $(CHECKS_DIR)/tight.sdc
	echo "set_max_transition -clock_path 0.010 [all_clocks]" >> $(CHECKS_DIR)/tight.sdc
	$(CHECKS_PYTHON) scripts/clock_tree.py $(CHECKS_CLOCK_DB) $(CHECKS_CLOCK_ARGS) --func-sdc $(CHECKS_DIR)/tight.sdc \
		--work $(CHECKS_DIR)/clocks_tight > $(CHECKS_DIR)/clocks_tight.txt; \
		test $$? -eq 1 && grep "clock-path slew over the limit: clk_core func slow" $(CHECKS_DIR)/clocks_tight.txt

# slack with the fill as grounded metal, from the report of make fill-timing
check-fill-timing: $(FILL_TIMING_REPORT)
	$(CHECKS_PYTHON) scripts/fill_timing.py $(FILL_TIMING_REPORT)

# the check must fail on a hold miss with fill, on a report without the shift
# mode, on a slack it cannot read and on a missing report
check-fill-timing-negative: $(FILL_TIMING_REPORT)
	@mkdir -p $(CHECKS_DIR)/fill_timing
	sed -e '/^mode func/,/^mode shift/s/^worst fast hold \([^ ]*\) .*/worst fast hold \1 -0.010 -0.032 0 1/' \
		$(FILL_TIMING_REPORT) > $(CHECKS_DIR)/fill_timing/hold_miss.txt
	$(CHECKS_PYTHON) scripts/fill_timing.py $(CHECKS_DIR)/fill_timing/hold_miss.txt > $(CHECKS_DIR)/fill_timing/hold_miss.out; \
		test $$? -eq 1 && grep "FAIL func fast hold slack with fill -0.010 ns" $(CHECKS_DIR)/fill_timing/hold_miss.out
	sed -e '/^mode shift/,$$d' $(FILL_TIMING_REPORT) > $(CHECKS_DIR)/fill_timing/no_shift.txt
	$(CHECKS_PYTHON) scripts/fill_timing.py $(CHECKS_DIR)/fill_timing/no_shift.txt > $(CHECKS_DIR)/fill_timing/no_shift.out; \
		test $$? -eq 1 && grep "FAIL shift slow setup: no worst slack in the report" $(CHECKS_DIR)/fill_timing/no_shift.out
	sed -e '0,/^worst slow setup /s/^worst slow setup \([^ ]*\) .*/worst slow setup \1 n\/a +0.000 0 0/' \
		$(FILL_TIMING_REPORT) > $(CHECKS_DIR)/fill_timing/unread.txt
	$(CHECKS_PYTHON) scripts/fill_timing.py $(CHECKS_DIR)/fill_timing/unread.txt > $(CHECKS_DIR)/fill_timing/unread.out; \
		test $$? -eq 1 && grep "cannot be read: 'worst slow setup .* n/a" $(CHECKS_DIR)/fill_timing/unread.out
	$(CHECKS_PYTHON) scripts/fill_timing.py $(CHECKS_DIR)/fill_timing/none.txt > $(CHECKS_DIR)/fill_timing/none.out; \
		test $$? -eq 1 && grep "check-fill-timing: FAIL, cannot run: .*No such file" $(CHECKS_DIR)/fill_timing/none.out
