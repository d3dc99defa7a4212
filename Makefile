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
# TopMetal2 and a core wider than the outline for the cell area
check-floorplan-negative:
	sed -e '/ u_pbuf.u_bank0.u_macro /s/) N ;/) FS ;/' $(RESULTS)/3_place.def > $(FLOW_DIR)/flipped_bank.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/flipped_bank.def flow/config.mk $(RESULTS)/1_2_yosys.v > $(FLOW_DIR)/flipped_bank.txt; \
		test $$? -eq 1 && grep "u_pbuf.u_bank0 is FS" $(FLOW_DIR)/flipped_bank.txt
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.def flow/config.mk $(RESULTS)/1_2_yosys.v MAX_ROUTING_LAYER=TopMetal2 > $(FLOW_DIR)/top_layer.txt; \
		test $$? -eq 1 && grep "TopMetal2" $(FLOW_DIR)/top_layer.txt
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.def flow/config.mk $(RESULTS)/1_2_yosys.v FLOORPLAN_CELL_AREA=1500000 > $(FLOW_DIR)/wide_core.txt; \
		test $$? -eq 1 && grep "the outline for 1500000 um2" $(FLOW_DIR)/wide_core.txt

include tools/equiv.mk

.PHONY: ci size-split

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
