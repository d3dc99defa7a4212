VIEWS_RESULTS ?= build/flow/results/ihp-sg13g2/frangipani_drx/base
VIEWS_DIR ?= build/views
VIEWS_COMMITTED ?= views
VIEWS_PYTHON ?= python3
VIEWS_NAME := frangipani_drx
VIEWS_CORNERS := slow fast

VIEWS_BUILT := $(VIEWS_DIR)/$(VIEWS_NAME).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib)
VIEWS_PRODUCTS := $(VIEWS_BUILT) $(VIEWS_DIR)/$(VIEWS_NAME).gds $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_fill_pg.v \
	$(VIEWS_DIR)/$(VIEWS_NAME).spef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).spef)

.PHONY: views views-update views-compare check-integration check-integration-negative

views: $(VIEWS_PRODUCTS)

# the committed LEF and Liberty are copies of the built ones
views-update: $(VIEWS_BUILT)
	mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_BUILT) $(VIEWS_COMMITTED)/

$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_fill_pg.v &: \
		$(VIEWS_RESULTS)/6_final.odb flow/views_abstract.tcl
	@mkdir -p $(@D)
	VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_LEF=$(VIEWS_DIR)/$(VIEWS_NAME).lef \
		VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_NAME).v VIEWS_NETLIST_PG=$(VIEWS_DIR)/$(VIEWS_NAME)_fill_pg.v \
		$(PNR_RUN) flow/views_abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -5 $(VIEWS_DIR)/abstract.log; exit 1; }
	@! grep -qi '$(PNR)' $(VIEWS_DIR)/$(VIEWS_NAME).lef || { echo "views: the LEF names the layout tool"; exit 1; }

# the timing views come from the functional constraints with two changes:
# no driving cell on the clock ports, which the model would count into every
# arc, and scan enable and test mode left free, so that their arcs and those
# of both modes are in the model and the SoC's case analysis picks the mode
$(VIEWS_DIR)/views_func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell /s/\[all_inputs\]/[all_inputs -no_clocks]/' -e '/^set_case_analysis /d' $< > $@
	@grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]' $@ || { echo "views: no driving cell line to narrow in $<"; rm $@; exit 1; }
	@! grep -q 'set_case_analysis\|\[all_inputs\]' $@ || { echo "views: $@ still holds case analysis or a clock driver"; rm $@; exit 1; }

# extraction as sign-off runs it, from the routed database
$(VIEWS_DIR)/$(VIEWS_NAME).spef: $(VIEWS_RESULTS)/6_final.odb flow/views_extract.tcl flow/corner_spef.tcl
	@mkdir -p $(@D)
	VIEWS_DB=$< VIEWS_SPEF=$@ $(PNR_RUN) flow/views_extract.tcl > $(VIEWS_DIR)/extract.log 2>&1 \
		|| { tail -5 $(VIEWS_DIR)/extract.log; exit 1; }

# each corner in a session of its own; it also leaves the corner's SPEF
define views_corner
$(VIEWS_DIR)/$(VIEWS_NAME)_$(1).lib $(VIEWS_DIR)/$(VIEWS_NAME)_$(1).spef &: $(VIEWS_RESULTS)/6_final.odb \
		$(VIEWS_DIR)/$(VIEWS_NAME).spef $(VIEWS_DIR)/views_func.sdc flow/views_liberty.tcl flow/corner_spef.tcl
	VIEWS_CORNER=$(1) VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME).spef \
		VIEWS_SDC=$(VIEWS_DIR)/views_func.sdc VIEWS_LIB=$(VIEWS_DIR)/$(VIEWS_NAME)_$(1).lib \
		$(PNR_RUN) flow/views_liberty.tcl > $(VIEWS_DIR)/liberty_$(1).log 2>&1 || { tail -5 $(VIEWS_DIR)/liberty_$(1).log; exit 1; }
	@test -s $(VIEWS_DIR)/$(VIEWS_NAME)_$(1).spef || { echo "views: no $(1) SPEF was written"; exit 1; }
	@! grep -qi '$(PNR)' $(VIEWS_DIR)/$(VIEWS_NAME)_$(1).lib || { echo "views: the Liberty names the layout tool"; exit 1; }
	@grep '^insertion' $(VIEWS_DIR)/liberty_$(1).log
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# the check reads the committed views, as the SoC receives them
CHECK_INTEGRATION = $(VIEWS_PYTHON) scripts/check_integration.py check --spec doc/interface.rst --floorplan doc/floorplan.rst \
	--targets doc/integration.rst --sdc func=constraints/frangipani_drx_handoff.sdc --sdc shift=constraints/frangipani_drx_handoff_shift.sdc
VIEWS_CHECKED ?= $(VIEWS_COMMITTED)

check-integration:
	$(CHECK_INTEGRATION) --lef $(VIEWS_CHECKED)/$(VIEWS_NAME).lef --gds $(VIEWS_DIR)/$(VIEWS_NAME).gds \
		$(foreach corner,$(VIEWS_CORNERS),--lib $(corner)=$(VIEWS_CHECKED)/$(VIEWS_NAME)_$(corner).lib)

# the miss cases list their own misses in a copy of the notes
# the reset pins are judged at their earliest register only, and their line
# must give the margin as an upper bound
VIEWS_NEGATIVE := $(VIEWS_DIR)/negative
VIEWS_CLEAN_ARGS = --lef $(VIEWS_CHECKED)/$(VIEWS_NAME).lef $(foreach corner,$(VIEWS_CORNERS),--lib $(corner)=$(VIEWS_CHECKED)/$(VIEWS_NAME)_$(corner).lib)

check-integration-negative:
	@mkdir -p $(VIEWS_NEGATIVE)
	$(VIEWS_PYTHON) tests/checks/views_faults.py slow-arc $(VIEWS_CHECKED)/$(VIEWS_NAME)_slow.lib smp_valid_i setup_rising 8.0 \
		$(VIEWS_NEGATIVE)/slow_arc.lib
	$(CHECK_INTEGRATION) $(subst $(VIEWS_CHECKED)/$(VIEWS_NAME)_slow.lib,$(VIEWS_NEGATIVE)/slow_arc.lib,$(VIEWS_CLEAN_ARGS)) \
		> $(VIEWS_NEGATIVE)/slow_arc.txt; \
		test $$? -eq 1 && grep "FAIL slow func: setup of smp_valid_i misses its budget" $(VIEWS_NEGATIVE)/slow_arc.txt
	grep "slow func max delay at most +[0-9.]* ns .*rst_fabric_n, .*later registers can arrive after the bound" \
		$(VIEWS_NEGATIVE)/slow_arc.txt
	$(VIEWS_PYTHON) tests/checks/views_faults.py move-pin $(VIEWS_CHECKED)/$(VIEWS_NAME).lef smp_valid_i east \
		$(VIEWS_NEGATIVE)/moved_pin.lef
	$(CHECK_INTEGRATION) $(subst $(VIEWS_CHECKED)/$(VIEWS_NAME).lef,$(VIEWS_NEGATIVE)/moved_pin.lef,$(VIEWS_CLEAN_ARGS)) \
		> $(VIEWS_NEGATIVE)/moved_pin.txt; \
		test $$? -eq 1 && grep "FAIL pin smp_valid_i is on the east edge, the specification puts it west" $(VIEWS_NEGATIVE)/moved_pin.txt
	head -c 100000 $(VIEWS_CHECKED)/$(VIEWS_NAME)_fast.lib > $(VIEWS_NEGATIVE)/cut.lib
	$(CHECK_INTEGRATION) $(subst $(VIEWS_CHECKED)/$(VIEWS_NAME)_fast.lib,$(VIEWS_NEGATIVE)/cut.lib,$(VIEWS_CLEAN_ARGS)) \
		> $(VIEWS_NEGATIVE)/cut.txt; \
		test $$? -eq 1 && grep "cannot read the views" $(VIEWS_NEGATIVE)/cut.txt
	$(VIEWS_PYTHON) tests/checks/views_faults.py shift-clock $(VIEWS_CHECKED)/$(VIEWS_NAME)_fast.lib clk_fabric 0.030 \
		$(VIEWS_NEGATIVE)/shifted_clock.lib
	$(CHECK_INTEGRATION) $(subst $(VIEWS_CHECKED)/$(VIEWS_NAME)_fast.lib,$(VIEWS_NEGATIVE)/shifted_clock.lib,$(VIEWS_CLEAN_ARGS)) \
		> $(VIEWS_NEGATIVE)/shifted_clock.txt; \
		test $$? -eq 1 && grep "FAIL fast: clk_fabric mean insertion delay .* ps from release 1.2's" $(VIEWS_NEGATIVE)/shifted_clock.txt
	$(VIEWS_PYTHON) tests/checks/views_faults.py shift-clock $(VIEWS_CHECKED)/$(VIEWS_NAME)_slow.lib clk_core 0.040 \
		$(VIEWS_NEGATIVE)/shifted_miss.lib
	$(VIEWS_PYTHON) tests/checks/views_faults.py list-miss doc/integration.rst clk_core slow 2.000 $(VIEWS_NEGATIVE)/listed_miss.rst
	$(subst --targets doc/integration.rst,--targets $(VIEWS_NEGATIVE)/listed_miss.rst,$(CHECK_INTEGRATION)) \
		$(subst $(VIEWS_CHECKED)/$(VIEWS_NAME)_slow.lib,$(VIEWS_NEGATIVE)/shifted_miss.lib,$(VIEWS_CLEAN_ARGS)) \
		> $(VIEWS_NEGATIVE)/shifted_miss.txt; \
		test $$? -eq 1 && grep "FAIL slow: clk_core mean insertion delay [0-9.]* ns differs from the 2.000 ns of its open miss" \
		$(VIEWS_NEGATIVE)/shifted_miss.txt
	$(VIEWS_PYTHON) tests/checks/views_faults.py list-miss doc/integration.rst clk_fabric fast 0.890 $(VIEWS_NEGATIVE)/stale_miss.rst
	$(subst --targets doc/integration.rst,--targets $(VIEWS_NEGATIVE)/stale_miss.rst,$(CHECK_INTEGRATION)) $(VIEWS_CLEAN_ARGS) \
		> $(VIEWS_NEGATIVE)/stale_miss.txt; \
		test $$? -eq 1 && grep "FAIL fast: clk_fabric mean insertion delay [0-9.]* ns meets its target, so its open miss must be dropped" \
		$(VIEWS_NEGATIVE)/stale_miss.txt
	$(VIEWS_PYTHON) tests/checks/views_faults.py list-port-miss doc/integration.rst fast func hold bist_wdata_i[46] -0.0100 \
		$(VIEWS_NEGATIVE)/moved_port_miss.rst
	$(subst --targets doc/integration.rst,--targets $(VIEWS_NEGATIVE)/moved_port_miss.rst,$(CHECK_INTEGRATION)) $(VIEWS_CLEAN_ARGS) \
		> $(VIEWS_NEGATIVE)/moved_port_miss.txt; \
		test $$? -eq 1 && grep "FAIL fast func: hold of bist_wdata_i\[46\] misses by [0-9.]* ns, not the 0.0100 ns of its open miss" \
		$(VIEWS_NEGATIVE)/moved_port_miss.txt
	$(VIEWS_PYTHON) tests/checks/views_faults.py list-port-miss doc/integration.rst slow func setup smp_valid_i -0.0100 \
		$(VIEWS_NEGATIVE)/stale_port_miss.rst
	$(subst --targets doc/integration.rst,--targets $(VIEWS_NEGATIVE)/stale_port_miss.rst,$(CHECK_INTEGRATION)) $(VIEWS_CLEAN_ARGS) \
		> $(VIEWS_NEGATIVE)/stale_port_miss.txt; \
		test $$? -eq 1 && grep "FAIL slow func: setup of smp_valid_i meets its budget, so its open miss must be dropped" \
		$(VIEWS_NEGATIVE)/stale_port_miss.txt
	sed '/mean register insertion delay/d' $(VIEWS_CHECKED)/$(VIEWS_NAME)_slow.lib > $(VIEWS_NEGATIVE)/no_mean.lib
	$(CHECK_INTEGRATION) $(subst $(VIEWS_CHECKED)/$(VIEWS_NAME)_slow.lib,$(VIEWS_NEGATIVE)/no_mean.lib,$(VIEWS_CLEAN_ARGS)) \
		> $(VIEWS_NEGATIVE)/no_mean.txt; \
		test $$? -eq 1 && grep "cannot read the views.*no mean register insertion delay line" $(VIEWS_NEGATIVE)/no_mean.txt
	sed '/^   \* - ``clk_fabric``$$/,/^$$/{/0\.890 ns/d}' doc/integration.rst > $(VIEWS_NEGATIVE)/integration.rst
	! cmp -s doc/integration.rst $(VIEWS_NEGATIVE)/integration.rst
	$(subst --targets doc/integration.rst,--targets $(VIEWS_NEGATIVE)/integration.rst,$(CHECK_INTEGRATION)) $(VIEWS_CLEAN_ARGS) \
		> $(VIEWS_NEGATIVE)/no_target.txt; \
		test $$? -eq 1 && grep "cannot read the views.*clock row" $(VIEWS_NEGATIVE)/no_target.txt
	sed 's/^\(\.\. list-table:: Insertion delay from the clock pin to the registers\), release [0-9.]* ([^)]*)$$/\1/' \
		doc/integration.rst > $(VIEWS_NEGATIVE)/no_release.rst
	! cmp -s doc/integration.rst $(VIEWS_NEGATIVE)/no_release.rst
	$(subst --targets doc/integration.rst,--targets $(VIEWS_NEGATIVE)/no_release.rst,$(CHECK_INTEGRATION)) $(VIEWS_CLEAN_ARGS) \
		> $(VIEWS_NEGATIVE)/no_release.txt; \
		test $$? -eq 1 && grep "cannot read the views.*caption .* names no release" $(VIEWS_NEGATIVE)/no_release.txt

# the Liberty arcs beside the flat layout's timing of the same paths, by the
# sign-off constraints, one corner a session
VIEWS_COMPARE_INPUTS ?= smp_valid_i smp_re_i[10] soft_ready_i pt_data_i[115] bist_sel_i[3] axi_awvalid
VIEWS_COMPARE_OUTPUTS ?= soft_valid_o bist_rdata_o[49] pt_data_o[6] axi_rdata[31] scan_out_o[0]

define views_flat
$(VIEWS_DIR)/compare/flat_$(1).txt: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_DIR)/$(VIEWS_NAME).spef flow/views_compare.tcl \
		flow/corner_spef.tcl constraints/func.sdc
	@mkdir -p $$(@D)
	cp $(VIEWS_DIR)/$(VIEWS_NAME).spef $(VIEWS_DIR)/compare/$(1).spef
	VIEWS_CORNER=$(1) VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_DIR)/compare/$(1).spef \
		VIEWS_SDC=constraints/func.sdc VIEWS_INPUTS="$(VIEWS_COMPARE_INPUTS)" VIEWS_OUTPUTS="$(VIEWS_COMPARE_OUTPUTS)" \
		$(PNR_RUN) flow/views_compare.tcl > $$@ 2>&1 || { tail -5 $$@; exit 1; }
	rm -f $(VIEWS_DIR)/compare/$(1).spef $(VIEWS_DIR)/compare/$(1)_$(1).spef
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_flat,$(corner))))

views-compare: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/compare/flat_$(corner).txt $(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib)
	$(VIEWS_PYTHON) scripts/check_integration.py compare \
		$(foreach corner,$(VIEWS_CORNERS),--lib $(corner)=$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib --flat $(corner)=$(VIEWS_DIR)/compare/flat_$(corner).txt) \
		> $(VIEWS_DIR)/compare/compare.txt || { cat $(VIEWS_DIR)/compare/compare.txt; exit 1; }
	cat $(VIEWS_DIR)/compare/compare.txt
