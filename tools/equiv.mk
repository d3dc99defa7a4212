# equivalence of the flow's last netlist against the RTL

EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_STAGES := 6_final.odb 5_route.odb 4_cts.odb 3_place.odb
EQUIV_DB = $(firstword $(wildcard $(addprefix $(RESULTS)/,$(EQUIV_STAGES))))
EQUIV_THREADS ?= 8
# synthesis stages that guide the proof, in the order the checker tries them
EQUIV_HINTS ?= $(SYNTH_DIR)/run/stages
EQUIV_WALL ?= 2400

# the scan outputs exist only once the chains are stitched, so they come off
# both designs, and scan and test mode are held off
# the checker refuses paths through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below
.PHONY: equiv
equiv:
	@test -n "$(EQUIV_DB)" || (echo "equiv: no layout database in $(RESULTS)"; exit 1)
	@set -e; root=$$(realpath -m $(FLOW_DIR))/equiv; rm -rf $$root; mkdir -p $$root/in; \
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --findings $$root/in/findings.txt \
		--remove-port scan_out_o -o $$root/in/ref.v $(RTL_FILES) > $$root/ref.log 2>&1; \
	LAYOUT_DB=$(EQUIV_DB) LAYOUT_NETLIST=$$root/layout.v $(PNR_RUN) flow/write_netlist.tcl > $$root/netlist.log 2>&1; \
	python3 $(TOOLS_DIR)drop_port.py scan_out_o $$root/layout.v $$root/in/net.v; \
	hints=""; index=0; for stages in $(EQUIV_HINTS); do \
		cp -r $$stages $$root/in/stages_$$index; hints="$$hints$${hints:+, }'in/stages_$$index'"; index=$$((index + 1)); \
	done; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_fabric']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en_i: 0, test_mode_i: 0}"; \
	  echo "hints: [$$hints]"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$root/job.yaml; \
	echo "equiv: $(EQUIV_DB) against the RTL"; \
	cd $$root && status=0 && $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep "Verdict" $$root/run.log | tail -n 1; \
	exit $$status
