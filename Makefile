include tools/tools.mk

.DEFAULT_GOAL := place
include $(wildcard tests/unit/*/unit.mk tests/bench/*.mk)

DESIGN := frangipani_drx
RTL_FILES ?= $(wildcard rtl/*.sv)
FLOW_DIR ?= build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN)/base
REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/$(DESIGN)/base
LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/$(DESIGN)/base
PYTHON ?= python3

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_DIR)) \
	FLOW_NETLIST=$(abspath $(NETLIST)) OPENROAD_EXE=$(PNR_EXE) \
	-o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

# the flow goes by dates, so before each call a stage's database is dropped
# when the content of what it reads has changed, and kept otherwise
OVERRIDES = $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),'$(name)=$($(name))'))
STAMPS = $(PYTHON) flow/stamps.py

.PHONY: synth floorplan place check-floorplan check-floorplan-negative FORCE

synth: $(NETLIST)

# synthesis reruns only when the digest of its inputs changes
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@cat $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(SYNTH_DIR)/run
	$(SYNTH_RUN) $(DESIGN) $(SYNTH_DIR)/run constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/run/synth.log 2>&1 \
		|| (tail -20 $(SYNTH_DIR)/run/synth.log; exit 1)
	cmp -s $(SYNTH_DIR)/run/$(DESIGN).v $@ || cp $(SYNTH_DIR)/run/$(DESIGN).v $@
	touch $@

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cmp -s $< $@ || cp $< $@

$(RESULTS)/1_2_yosys.sdc: constraints/func.sdc
	mkdir -p $(RESULTS)
	cmp -s $< $@ || cp $< $@

floorplan: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	@$(STAMPS) keep $(RESULTS) flow/config.mk $(OVERRIDES)
	$(ORFS) floorplan
	@$(STAMPS) record $(RESULTS) flow/config.mk $(OVERRIDES)
	LAYOUT_DB=$(RESULTS)/2_floorplan.odb LAYOUT_DEF=$(RESULTS)/2_floorplan.def $(PNR_RUN) flow/write_def.tcl > /dev/null

place: floorplan
	@$(STAMPS) keep $(RESULTS) flow/config.mk $(OVERRIDES)
	$(ORFS) place
	@$(STAMPS) record $(RESULTS) flow/config.mk $(OVERRIDES)
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_DEF=$(RESULTS)/3_place.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_SDC=$(RESULTS)/3_place.sdc $(PNR_RUN) flow/report_place.tcl > $(REPORTS)/place_timing.txt
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_CONGESTION=$(REPORTS)/place_congestion.rpt $(PNR_CONGESTION) > $(REPORTS)/place_congestion.txt
	LAYOUT_DEF=$(RESULTS)/3_place.def LAYOUT_PNG=$(FLOW_DIR)/$(DESIGN)_place.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > /dev/null

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.def flow/config.mk $(RESULTS)/1_2_yosys.v

# the check must catch a flipped buffer bank, signal routing raised to
# TopMetal2, a core wider than the outline for the cell area, and the
# transform banks and channel pair moved back against the east edge and each
# other
check-floorplan-negative:
	awk 'NR == FNR { if ($$1 == "DIEAREA") right = $$7 - 10080; next } \
		$$2 ~ /^u_fdmem\.u_bank[01]\.u_macro$$/ { $$7 = right - 685490 } \
		$$2 ~ /^u_chmem\.u_bank[01]\.u_macro$$/ { $$7 = int((right - 685490 - 784480 - 10080) / 480) * 480 + 10080 } \
		{ print }' $(RESULTS)/3_place.def $(RESULTS)/3_place.def > $(FLOW_DIR)/banks_abutting.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/banks_abutting.def flow/config.mk $(RESULTS)/1_2_yosys.v > $(FLOW_DIR)/banks_abutting.txt; \
		test $$? -eq 1 && grep "u_fdmem.u_bank0 stands 0.00 um short of the east edge" $(FLOW_DIR)/banks_abutting.txt \
		&& grep "the channel pair ends at 2508.64, band F starts at 2508.91" $(FLOW_DIR)/banks_abutting.txt
	sed -e '/ u_pbuf.u_bank0.u_macro /s/) N ;/) FS ;/' $(RESULTS)/3_place.def > $(FLOW_DIR)/flipped_bank.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/flipped_bank.def flow/config.mk $(RESULTS)/1_2_yosys.v > $(FLOW_DIR)/flipped_bank.txt; \
		test $$? -eq 1 && grep "u_pbuf.u_bank0 is FS" $(FLOW_DIR)/flipped_bank.txt
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.def flow/config.mk $(RESULTS)/1_2_yosys.v MAX_ROUTING_LAYER=TopMetal2 > $(FLOW_DIR)/top_layer.txt; \
		test $$? -eq 1 && grep "TopMetal2" $(FLOW_DIR)/top_layer.txt
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.def flow/config.mk $(RESULTS)/1_2_yosys.v FLOORPLAN_CELL_AREA=1500000 > $(FLOW_DIR)/wide_core.txt; \
		test $$? -eq 1 && grep "the outline for 1500000 um2" $(FLOW_DIR)/wide_core.txt

.PHONY: cts grt route eco finish gds check-grt check-flow check-flow-negative picture power-sources

# each stage keeps its database and DEF, with the scan chains written into it
define stage_def
	$(2) LAYOUT_DB=$(RESULTS)/$(1).odb LAYOUT_DEF=$(RESULTS)/$(1).def $(PNR_RUN) flow/write_def.tcl > $(REPORTS)/$(1)_def.log
endef

# timing of a stage by the project's constraints, as sign-off reads them
define stage_timing
	LAYOUT_DB=$(RESULTS)/$(1).odb LAYOUT_SDC=constraints/$(3).sdc LAYOUT_MODE=$(3) LAYOUT_PARASITICS=$(2) \
		LAYOUT_SPEF=$(RESULTS)/6_final.spef $(PNR_RUN) flow/report_timing.tcl > $(REPORTS)/$(1)_timing_$(3).txt
endef

define stage_layout
	LAYOUT_DB=$(RESULTS)/$(1).odb $(PNR_RUN) flow/check_layout.tcl > $(REPORTS)/$(1)_layout.txt
endef

cts: place
	@$(STAMPS) keep $(RESULTS) flow/config.mk $(OVERRIDES)
	$(ORFS) cts
	@$(STAMPS) record $(RESULTS) flow/config.mk $(OVERRIDES)
	$(call stage_def,4_cts)
	$(call stage_timing,4_cts,placement,func)

# global routing is judged on its own before detailed routing starts
# the router writes a congestion report only when it ends over capacity, so
# an earlier run's reports go before a new one
grt: cts
	@$(STAMPS) keep $(RESULTS) flow/config.mk $(OVERRIDES)
	@test -f $(RESULTS)/5_1_grt.odb || rm -f $(REPORTS)/congestion*.rpt
	$(ORFS) grt
	@$(STAMPS) record $(RESULTS) flow/config.mk $(OVERRIDES)
	$(call stage_def,5_1_grt)
	$(call stage_timing,5_1_grt,global_routing,func)
	$(PYTHON) flow/congestion_map.py $(RESULTS)/5_1_grt.def $(RESULTS)/route.guide $(LOGS)/5_1_grt.log \
		$(REPORTS)/congestion_post_recover_power.rpt $(FLOW_DIR)/$(DESIGN)_congestion.png > $(REPORTS)/congestion_map.txt

# detailed routing starts only from a global route that nearly meets timing
# and has no gcell over the adjusted capacity; release 2.0 accepts the
# vertical gcells at the west end of the channel bank pair and at the
# corners of FD1's banks, eleven in its layout, which exceed only the
# reserve on Metal2 and Metal4 with no edge over its tracks (run record
# Release 2.0 RTL mends)
GRT_ACCEPTED_OVERFLOW ?= 11

check-grt: grt
	$(PYTHON) scripts/check_flow.py --stage grt --accept $(GRT_ACCEPTED_OVERFLOW) $(FLOW_DIR)

route: check-grt
	@$(STAMPS) keep $(RESULTS) flow/config.mk $(OVERRIDES)
	$(ORFS) route
	@$(STAMPS) record $(RESULTS) flow/config.mk $(OVERRIDES)
	$(call stage_def,5_route)

# timing repair on the routed layout, written as the flow's fill stage; fill
# then keeps 3 um from the wires of every setup path that fill, taken as
# grounded metal, brings within 0.15 ns, and 1.5 um off the metal just above
# and below them (run record Metal fill and timing; 2 and 1 um left two
# paths of r27-e 0.015 ns short); the step is skipped only when the
# database is the one it wrote last
FILL_KEEPOUT_SETTINGS := ECO_FILL_TILE=7.2 ECO_HELD_LAYERS=TopMetal1 ECO_FILL_MARGIN=0.15 \
	ECO_FILL_KEEPOUT=3.0 ECO_FILL_KEEPOUT_ADJACENT=1.5
FILL_KEEPOUT_DIR := $(FLOW_DIR)/fill_keepout

eco: route
	@$(STAMPS) keep $(RESULTS) flow/config.mk $(OVERRIDES)
	$(ORFS) $(abspath $(RESULTS))/6_1_fill.odb $(abspath $(RESULTS))/6_1_fill.sdc
	@$(STAMPS) record $(RESULTS) flow/config.mk $(OVERRIDES)
	@{ sha256sum < $(RESULTS)/6_1_fill.odb; cat flow/fill_extract.tcl flow/fill_keepout.tcl flow/corner_spef.tcl \
		constraints/func.sdc constraints/shift.sdc | sha256sum; echo "$(FILL_KEEPOUT_SETTINGS)"; } > $(RESULTS)/6_1_keepout.inputs.new
	@if cmp -s $(RESULTS)/6_1_keepout.inputs.new $(RESULTS)/6_1_keepout.outputs; then \
		echo "eco: fill keep-out already made"; rm $(RESULTS)/6_1_keepout.inputs.new; \
	else \
		mkdir -p $(FILL_KEEPOUT_DIR) && \
		LAYOUT_DB=$(RESULTS)/6_1_fill.odb FILL_TIMING_DIR=$(FILL_KEEPOUT_DIR) FILL_TIMING_VARIANT=fill \
			$(PNR_RUN) flow/fill_extract.tcl > $(LOGS)/6_1_fill_extract.log 2>&1 && \
		LAYOUT_DB=$(RESULTS)/6_1_fill.odb LAYOUT_OUT=$(RESULTS)/6_1_fill.odb FILL_TIMING_DIR=$(FILL_KEEPOUT_DIR) \
			FILL_KEEPOUT_REPORT=$(REPORTS)/fill_keepout.txt $(FILL_KEEPOUT_SETTINGS) \
			$(PNR_RUN) flow/fill_keepout.tcl > $(LOGS)/6_1_fill_keepout.log 2>&1 || \
			{ echo "eco: fill keep-out failed, logs in $(LOGS)"; exit 1; }; \
		mv $(RESULTS)/6_1_keepout.inputs.new $(RESULTS)/6_1_keepout.inputs; \
		{ sha256sum < $(RESULTS)/6_1_fill.odb; sed 1d $(RESULTS)/6_1_keepout.inputs; } > $(RESULTS)/6_1_keepout.outputs; \
		cat $(REPORTS)/fill_keepout.txt; \
	fi

finish: eco
	@$(STAMPS) keep $(RESULTS) flow/config.mk $(OVERRIDES)
	$(ORFS) finish
	@$(STAMPS) record $(RESULTS) flow/config.mk $(OVERRIDES)
	$(call stage_def,6_final,LAYOUT_CHAINS_ONLY=1)
	$(call stage_timing,6_final,spef,func)
	$(call stage_timing,6_final,spef,shift)
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_SDC=constraints/shift.sdc LAYOUT_PARASITICS=spef \
		LAYOUT_SPEF=$(RESULTS)/6_final.spef $(PNR_RUN) flow/report_scan_enable.tcl > $(REPORTS)/6_final_scan_enable.txt
	$(call stage_layout,6_final)
	$(MAKE) --no-print-directory picture power-sources

gds: finish

picture:
	LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_PNG=$(FLOW_DIR)/$(DESIGN)_route.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > /dev/null

check-flow:
	$(PYTHON) scripts/check_flow.py $(FLOW_DIR)

# the check must fail on a setup miss that is not pending, a missing report,
# an unconnected supply pin and a constraint that matches nothing; each case
# sees the flow's files through links, with one file changed
NEGATIVE := $(FLOW_DIR)/negative
BASE := ihp-sg13g2/$(DESIGN)/base

define negative_case
	rm -rf $(NEGATIVE)/$(1)
	mkdir -p $(NEGATIVE)/$(1)
	cp -as $(abspath $(FLOW_DIR))/logs $(abspath $(FLOW_DIR))/reports $(abspath $(FLOW_DIR))/results $(NEGATIVE)/$(1)/
	$(2) $(FLOW_DIR)/$(3) > $(NEGATIVE)/$(1).changed
	rm $(NEGATIVE)/$(1)/$(3)
	$(if $(4),,mv $(NEGATIVE)/$(1).changed $(NEGATIVE)/$(1)/$(3))
	$(PYTHON) scripts/check_flow.py $(NEGATIVE)/$(1) > $(NEGATIVE)/$(1).txt; \
		test $$? -eq 1 && grep -q "$(5)" $(NEGATIVE)/$(1).txt
endef

check-flow-negative:
	$(call negative_case,hold,sed -e 's/^fast hold all .*/fast hold all -0.500 -3.000 7 46788/',reports/$(BASE)/6_final_timing_func.txt,,FAIL $(DESIGN):slack:hold/func/fast_1p32V_m40C)
	$(call negative_case,missing,cat,reports/$(BASE)/6_final_layout.txt,drop,6_final_layout.txt is missing)
	$(call negative_case,supply,sed -e '$$a supply_unconnected u_out.valid_q VDD',reports/$(BASE)/6_final_layout.txt,,supply pins unconnected)
	$(call negative_case,unmatched,sed -e '$$a [WARNING STA-0366] port '"'"'no_such_port'"'"' not found.',logs/$(BASE)/6_report.log,,constraints match nothing)

power-sources:
	$(PYTHON) scripts/power_sources.py $(RESULTS)/6_final.def signoff/power_sources.toml

# setup and hold of a layout without its metal fill and with the fill taken as
# grounded metal, at both corners in both modes
FILL_TIMING_DB ?= $(RESULTS)/6_final.odb
FILL_TIMING_DIR ?= $(FLOW_DIR)/fill_timing
FILL_TIMING_REPORT ?= $(FLOW_DIR)/reports/fill_timing.txt

.PHONY: fill-timing

fill-timing: $(FILL_TIMING_REPORT)
	@grep -E "^(mode|fill_shapes|corner check no_fill_ns fill_ns change_ns no_fill_failing fill_failing$$|worst)" $<

# the report is made again when the content of the layout changes, whatever
# its path and date
$(FILL_TIMING_DIR)/layout.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum < $(FILL_TIMING_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the two extractions run side by side on one thread each
$(FILL_TIMING_REPORT): $(FILL_TIMING_DIR)/layout.sha256 flow/fill_extract.tcl flow/fill_timing.tcl flow/corner_spef.tcl \
		constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(FILL_TIMING_DIR) $(dir $(FILL_TIMING_REPORT))
	rm -f $(FILL_TIMING_REPORT) $(FILL_TIMING_DIR)/*.spef $(FILL_TIMING_DIR)/*.txt
	@status=0; \
	LAYOUT_DB=$(FILL_TIMING_DB) FILL_TIMING_DIR=$(FILL_TIMING_DIR) FILL_TIMING_VARIANT=no_fill \
		$(PNR_RUN) flow/fill_extract.tcl > $(FILL_TIMING_DIR)/extract_no_fill.log 2>&1 & without=$$!; \
	LAYOUT_DB=$(FILL_TIMING_DB) FILL_TIMING_DIR=$(FILL_TIMING_DIR) FILL_TIMING_VARIANT=fill \
		$(PNR_RUN) flow/fill_extract.tcl > $(FILL_TIMING_DIR)/extract_fill.log 2>&1 || status=1; \
	wait $$without || status=1; \
	test $$status -eq 0 || { tail -n 3 $(FILL_TIMING_DIR)/extract_*.log; exit 1; }
	for mode in func shift; do \
		LAYOUT_DB=$(FILL_TIMING_DB) LAYOUT_SDC=constraints/$$mode.sdc LAYOUT_MODE=$$mode FILL_TIMING_DIR=$(FILL_TIMING_DIR) \
			FILL_TIMING_REPORT=$(FILL_TIMING_DIR)/$$mode.txt $(PNR_RUN) flow/fill_timing.tcl \
			> $(FILL_TIMING_DIR)/$$mode.log 2>&1 || { tail -5 $(FILL_TIMING_DIR)/$$mode.log; exit 1; }; \
	done
	cat $(FILL_TIMING_DIR)/func.txt $(FILL_TIMING_DIR)/shift.txt > $(FILL_TIMING_REPORT)

include tools/equiv.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/power.mk

.PHONY: signoff

# the whole sign-off from committed files: the layout to GDS, the sign-off
# command on it, and the project's own checks beside it; every part runs,
# and the target fails if any of them failed
SIGNOFF_ARGS ?= -j 8
SIGNOFF_CHECKS := check-floorplan check-floorplan-negative check-flow check-flow-negative own-checks \
	check-integration check-integration-negative

# the hand-off views are built first, since sign-off holds the committed
# ones to them
signoff: finish views
	@mkdir -p $(FLOW_DIR)/signoff
	@rm -f $(FLOW_DIR)/signoff/checks.txt
	@( for check in $(SIGNOFF_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(FLOW_DIR)/signoff/$$check.log 2>&1; then \
			echo "PASS $$check"; \
		else \
			echo "FAIL $$check (log in $(FLOW_DIR)/signoff/$$check.log)"; \
		fi; \
	done > $(FLOW_DIR)/signoff/checks.txt ) & checks=$$!; \
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) > $(FLOW_DIR)/signoff/run.log 2>&1 || status=1; \
	grep -E "^(fail|FAIL|SIGNOFF)" $(FLOW_DIR)/signoff/run.log; \
	tail -n 1 $(FLOW_DIR)/signoff/run.log | grep -qE "^SIGNOFF (PASS|OPEN)" || status=1; \
	wait $$checks; \
	cat $(FLOW_DIR)/signoff/checks.txt; \
	test $$(grep -c "^PASS" $(FLOW_DIR)/signoff/checks.txt) -eq $(words $(SIGNOFF_CHECKS)) || status=1; \
	exit $$status

# release 1.2 is built from its own commit, since the current RTL builds
# another netlist: make release12-TARGET makes TARGET in that commit's tree,
# which takes release 1.1 from the same repository
RELEASE12_COMMIT := 49a30a4
RELEASE12_DIR := build/release12
RELEASE12_GIT := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

.PHONY: release12 release12-early

release12:
	@mkdir -p $(RELEASE12_DIR)
	@if [ "$$(cat $(RELEASE12_DIR)/commit 2>/dev/null)" != "$(RELEASE12_COMMIT)" ]; then \
		git rev-parse -q --verify "$(RELEASE12_COMMIT)^{commit}" > /dev/null \
			|| { echo "release12: commit $(RELEASE12_COMMIT) is not in this clone"; exit 1; }; \
		rm -rf $(RELEASE12_DIR)/src && mkdir -p $(RELEASE12_DIR)/src \
			&& git archive $(RELEASE12_COMMIT) | tar -x -C $(RELEASE12_DIR)/src \
			&& echo $(RELEASE12_COMMIT) > $(RELEASE12_DIR)/commit; \
	fi

release12-%: release12
	cd $(RELEASE12_DIR)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES GIT_DIR=$(RELEASE12_GIT) \
		$(MAKE) --no-print-directory $*

# the early check reads the layout after the clock tree, because the spare
# flops join the tree's leaves only once it is built
release12-early: release12
	cd $(RELEASE12_DIR)/src && signoff run signoff/$(DESIGN).toml \
		--early build/flow/results/ihp-sg13g2/$(DESIGN)/base/4_cts.def --out build/ci/early -j 8

.PHONY: early

early: cts
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/4_cts.def --out build/ci/early -j 8

.PHONY: ci size-split fill-report

# every check of a landing, as continuous integration runs it
ci:
	bash scripts/ci.sh

# per-unit cell split at one and three canceller stages
size-split:
	mkdir -p build/sizing
	for stages in 1 3; do \
		$(SYNTH) tools/size_split.tcl build/sizing/s$$stages $$stages $(RTL_FILES) > build/sizing/s$$stages.log 2>&1 || exit 1; \
	done
	grep -A2 "design hierarchy" build/sizing/s1/stat.txt build/sizing/s3/stat.txt

# the pilot estimator alone, as the project's synthesis builds it
PILOT_SYNTH_DIR ?= build/unit/pilot_synth
PILOT_RTL ?= rtl/drx_pilot.sv

.PHONY: synth-pilot

synth-pilot:
	mkdir -p $(PILOT_SYNTH_DIR)
	$(SYNTH_RUN) drx_pilot $(PILOT_SYNTH_DIR) constraints/pilot_unit.sdc $(PILOT_RTL) > $(PILOT_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(PILOT_SYNTH_DIR)/synth.log; exit 1)
	@grep -E "^(cells|registers|area)" $(PILOT_SYNTH_DIR)/results.txt

# metal fill of the final layout, by layer, as a share of the die
fill-report:
	@mkdir -p $(FLOW_DIR)/reports
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_REPORT=$(FLOW_DIR)/reports/fill_area.txt \
		$(PNR_RUN) flow/fill_area.tcl > $(FLOW_DIR)/reports/fill_area.log 2>&1 || { tail -5 $(FLOW_DIR)/reports/fill_area.log; exit 1; }
	@cat $(FLOW_DIR)/reports/fill_area.txt

# the routed layout picture of the README, made from the flow's picture
doc/layout.png: $(FLOW_DIR)/$(DESIGN)_route.png
	convert $< -resize 640x -colors 64 $@

# the placement and global-route congestion pictures of the release 2.0 run
# record, made from the flow's pictures
runs/release20_place.png: $(FLOW_DIR)/$(DESIGN)_place.png
	convert $< -resize 800x -colors 64 $@

runs/release20_congestion.png: $(FLOW_DIR)/$(DESIGN)_congestion.png
	convert $< -resize 800x -colors 64 $@

runs/release20_mends_congestion.png: $(FLOW_DIR)/$(DESIGN)_congestion.png
	convert $< -resize 800x -colors 64 $@

runs/release20_band_edge_congestion.png: $(FLOW_DIR)/$(DESIGN)_congestion.png
	convert $< -resize 800x -colors 64 $@

runs/release20_edge_power_congestion.png: $(FLOW_DIR)/$(DESIGN)_congestion.png
	convert $< -resize 800x -colors 64 $@
