include tools/tools.mk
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

# the flow takes its netlist and constraints as given and no longer follows
# their dates, so a stage's database is dropped here when one of its inputs is
# newer, and netlist and constraints are copied only when their content differs
define restart-from
	@for script in $(2); do \
		if [ -f $(RESULTS)/$(1) ] && [ $$script -nt $(RESULTS)/$(1) ]; then rm -f $(RESULTS)/$(1); fi; \
	done
endef

.PHONY: synth floorplan place check-floorplan check-floorplan-negative

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl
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
	$(call restart-from,1_synth.odb,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc)
	$(call restart-from,2_1_floorplan.odb,flow/config.mk flow/common.tcl flow/outline.tcl flow/tracks.tcl flow/route_layers.tcl flow/scan_swap.tcl)
	$(call restart-from,2_2_floorplan_macro.odb,flow/macros.tcl flow/pins.tcl)
	$(call restart-from,2_3_floorplan_tapcell.odb,flow/rows.tcl)
	$(call restart-from,2_4_floorplan_pdn.odb,flow/pdn.tcl)
	$(ORFS) floorplan
	LAYOUT_DB=$(RESULTS)/2_floorplan.odb LAYOUT_DEF=$(RESULTS)/2_floorplan.def $(PNR_RUN) flow/write_def.tcl > /dev/null

place: floorplan
	$(call restart-from,3_3_place_gp.odb,flow/bank_registers.tcl)
	$(ORFS) place
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_DEF=$(RESULTS)/3_place.def $(PNR_RUN) flow/write_def.tcl > /dev/null
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_SDC=$(RESULTS)/3_place.sdc $(PNR_RUN) flow/report_place.tcl > $(REPORTS)/place_timing.txt
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_CONGESTION=$(REPORTS)/place_congestion.rpt $(PNR_CONGESTION) > $(REPORTS)/place_congestion.txt
	LAYOUT_DEF=$(RESULTS)/3_place.def LAYOUT_PNG=$(FLOW_DIR)/$(DESIGN)_place.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > /dev/null

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.def flow/config.mk

# the check must catch a flipped buffer bank and signal routing raised to TopMetal2
check-floorplan-negative:
	sed -e '/ u_pbuf.u_bank0.u_macro /s/) N ;/) FS ;/' $(RESULTS)/3_place.def > $(FLOW_DIR)/flipped_bank.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/flipped_bank.def flow/config.mk > $(FLOW_DIR)/flipped_bank.txt; \
		test $$? -eq 1 && grep "u_pbuf.u_bank0 is FS" $(FLOW_DIR)/flipped_bank.txt
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.def flow/config.mk MAX_ROUTING_LAYER=TopMetal2 > $(FLOW_DIR)/top_layer.txt; \
		test $$? -eq 1 && grep "TopMetal2" $(FLOW_DIR)/top_layer.txt
