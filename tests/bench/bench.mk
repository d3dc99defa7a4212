BENCH_BUILD := build/bench
BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_PERIOD := 7.8125

# case folder of every run, for cases written outside tests/cases
BENCH_CASES ?= tests/cases

# release of the RTL in rtl/, whose model writes the cases
RTL_RELEASE := 2.0

BENCH_TOP := frangipani_drx_tb
BENCH_FILES := \
	tests/bench/pt_source.sv \
	tests/bench/pt_sink.sv \
	tests/bench/frangipani_drx_tb.sv
BENCH_RTL := $(filter-out rtl/frangipani_drx.sv,$(wildcard rtl/*.sv))
BENCH_MODELS := \
	$(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(BENCH_CELLS)/sg13g2_stdcell.v \
	$(BENCH_CELLS)/sg13g2_udp.v

# one entry a run with its plusargs joined by commas, at most twelve; the
# sign-off configuration lists the same
BENCH_RUNS := \
	+test=workload \
	+test=stalls,+seed=3 \
	+test=registers \
	+test=resets \
	+test=reset_cycles,+verilator+rand+reset+2,+verilator+seed+5 \
	+test=passthrough,+seed=7 \
	+test=bist,+seed=11 \
	+test=levels \
	+test=arming \
	+test=doppler \
	+test=test_mode \
	+test=wide

.PHONY: bench bench-verilator bench-stages bench-gates bench-bist-gate bench-faults cases

bench:
	@mkdir -p $(BENCH_BUILD)/sim
	@status=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | sed 's/^+test=//; s/,.*//'); \
		args=$$(echo $$run | sed 's/,/ /g'); \
		$(SIM) --timescale 1ns/1ps -nospecify +define+FUNCTIONAL --top $(BENCH_TOP) \
			$(BENCH_FILES) rtl/frangipani_drx.sv $(BENCH_RTL) $(BENCH_MODELS) \
			$$args +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/sim/$$name.log 2> $(BENCH_BUILD)/sim/$$name.err; \
		if [ $$? -eq 0 ] && [ "$$(tail -n 1 $(BENCH_BUILD)/sim/$$name.log)" = "BENCH PASS" ]; then \
			echo "PASS $$name"; \
		else \
			echo "FAIL $$name (log in $(BENCH_BUILD)/sim/$$name.log)"; status=1; \
		fi; \
	done; \
	exit $$status

BENCH_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --threads 1 \
	--top-module $(BENCH_TOP) +define+FUNCTIONAL --timescale 1ns/1ps

# runs on one Verilator build: $(call bench_runs,FOLDER,RUNS)
bench_runs = status=0; \
	for run in $(2); do \
		name=$$(echo $$run | sed 's/^+test=//; s/,+shift/_shift/; s/,.*//'); \
		args=$$(echo $$run | sed 's/,/ /g'); \
		start=$$(date +%s.%N); \
		$(1)/obj/V$(BENCH_TOP) $$args +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD) > $(1)/$$name.log 2> $(1)/$$name.err; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$code -eq 0 ] && [ "$$(grep -v "^- " $(1)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "PASS $$name ($$seconds s)"; \
		else \
			echo "FAIL $$name ($$seconds s, log in $(1)/$$name.log)"; status=1; \
		fi; \
	done; \
	exit $$status

# Verilator as sign-off runs it: one build, then every run from the repository root
bench-verilator:
	@mkdir -p $(BENCH_BUILD)/verilator
	$(BENCH_VERILATOR) -Mdir $(BENCH_BUILD)/verilator/obj \
		$(BENCH_FILES) rtl/frangipani_drx.sv $(BENCH_RTL) $(BENCH_MODELS) \
		> $(BENCH_BUILD)/verilator/build.log 2>&1 || (tail -n 40 $(BENCH_BUILD)/verilator/build.log; exit 1)
	@$(call bench_runs,$(BENCH_BUILD)/verilator,$(BENCH_RUNS))

# the same runs with the clock-gate checks bound into the top, and the test
# mode run with scan shift added; sign-off takes no bench that reaches inside
# the design, so these stay out of design.json
BENCH_GATE_CHECKS := $(sort $(wildcard tests/bench/*_gate_checks.sv))
BENCH_GATE_RUNS := $(BENCH_RUNS) +test=test_mode,+shift

bench-gates: bench-bist-gate
	@mkdir -p $(BENCH_BUILD)/gates
	$(BENCH_VERILATOR) -Mdir $(BENCH_BUILD)/gates/obj \
		$(BENCH_FILES) $(BENCH_GATE_CHECKS) rtl/frangipani_drx.sv $(BENCH_RTL) $(BENCH_MODELS) \
		> $(BENCH_BUILD)/gates/build.log 2>&1 || (tail -n 40 $(BENCH_BUILD)/gates/build.log; exit 1)
	@$(call bench_runs,$(BENCH_BUILD)/gates,$(BENCH_GATE_RUNS))

# BIST cases that the bench's runs do not make, on the top with the gate checks
BIST_GATE_TOP := bist_gate_tb
BIST_GATE_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --threads 1 \
	--top-module $(BIST_GATE_TOP) +define+FUNCTIONAL --timescale 1ns/1ps

bench-bist-gate:
	@mkdir -p $(BENCH_BUILD)/bist_gate
	$(BIST_GATE_VERILATOR) -Mdir $(BENCH_BUILD)/bist_gate/obj \
		tests/bench/$(BIST_GATE_TOP).sv $(BENCH_GATE_CHECKS) rtl/frangipani_drx.sv $(BENCH_RTL) $(BENCH_MODELS) \
		> $(BENCH_BUILD)/bist_gate/build.log 2>&1 || (tail -n 40 $(BENCH_BUILD)/bist_gate/build.log; exit 1)
	@$(BENCH_BUILD)/bist_gate/obj/V$(BIST_GATE_TOP) > $(BENCH_BUILD)/bist_gate/run.log 2>&1; \
	if [ $$? -eq 0 ] && [ "$$(grep -v "^- " $(BENCH_BUILD)/bist_gate/run.log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "PASS bist_gate"; \
	else \
		echo "FAIL bist_gate (log in $(BENCH_BUILD)/bist_gate/run.log)"; exit 1; \
	fi

# hand-made faults from tests/bench/faults.py, each on its own copy of the RTL,
# built with the bench alone, with the clock-gate checks, or as the BIST gate
# bench (own); the run named with each must fail. Each fault's model and RTL
# copy are removed after its run, and only its logs are kept, so that the
# builds never hold more than one model's disk at once
BENCH_FAULTS := \
	resamp_gate_open:gates:+test=workload \
	test_mode_dropped:bench:+test=test_mode \
	test_mode_dropped:gates:+test=test_mode \
	scan_en_dropped:bench:+test=test_mode,+shift \
	scan_en_dropped:gates:+test=test_mode,+shift \
	history_test_enable_off:bench:+test=test_mode \
	ch0_read_enable_on:bench:+test=test_mode \
	ch1_read_enable_on:bench:+test=test_mode \
	bist_gate_no_pipeline:gates:+test=bist \
	bist_gate_no_data_last:gates:+test=bist \
	bist_gate_no_data_last:own:bist_gate \
	bist_gate_no_request:own:bist_gate \
	bist_gate_idle_closed:own:bist_gate \
	bist_active_grant_dropped:own:bist_gate \
	bist_active_grant_dropped:bench:+test=bist \
	bist_gate_open:gates:+test=registers \
	bist_test_enable_off:gates:+test=test_mode \
	pb_data_enable_early:gates:+test=workload \
	fd_data_bist_read_missing:gates:+test=bist \
	ch_data_gate_open:gates:+test=workload \
	fd_requests_gated:gates:+test=workload \
	pb_test_enable_off:gates:+test=test_mode \
	bist_set_test_enable_off:gates:+test=test_mode \
	coarse_test_enable_off:gates:+test=test_mode \
	coarse_start_dropped:gates:+test=workload \
	read_data_free_clock:gates:+test=registers \
	cancel_gate_open:gates:+test=workload \
	cancel_gate_chain_only:gates:+test=workload \
	cancel_gate_head_only:gates:+test=workload \
	cancel_test_enable_off:gates:+test=test_mode

bench-faults: bench-gates
	@status=0; \
	for entry in $(BENCH_FAULTS); do \
		fault=$${entry%%:*}; rest=$${entry#*:}; kind=$${rest%%:*}; run=$${rest#*:}; \
		dir=$(BENCH_BUILD)/faults/$$fault-$$kind; \
		mkdir -p $$dir; \
		python3 tests/bench/faults.py $$fault rtl $$dir/rtl || exit 1; \
		verilate="$(BENCH_VERILATOR)"; files="$(BENCH_FILES)"; top=$(BENCH_TOP); \
		args="$$(echo $$run | sed 's/,/ /g') +period_ns=$(BENCH_PERIOD)"; \
		checks=; if [ $$kind = gates ]; then checks="$(BENCH_GATE_CHECKS)"; fi; \
		if [ $$kind = own ]; then \
			verilate="$(BIST_GATE_VERILATOR)"; files=tests/bench/$(BIST_GATE_TOP).sv; top=$(BIST_GATE_TOP); \
			args=; checks="$(BENCH_GATE_CHECKS)"; \
		fi; \
		if ! $$verilate -Mdir $$dir/obj $$files $$checks $$dir/rtl/*.sv $(BENCH_MODELS) \
			> $$dir/build.log 2>&1; then \
			echo "FAIL $$fault: no build (log in $$dir/build.log, $$(df -h --output=avail $$dir | tail -n 1) free)"; status=1; continue; \
		fi; \
		$$dir/obj/V$$top $$args > $$dir/run.log 2>&1; \
		code=$$?; \
		rm -rf $$dir/obj $$dir/rtl; \
		if [ $$code -eq 0 ] && [ "$$(grep -v "^- " $$dir/run.log | tail -n 1)" = "BENCH PASS" ]; then \
			echo "FAIL $$fault ($$kind): $$run passes"; status=1; \
		else \
			echo "PASS $$fault ($$kind): $$run fails, $$(grep -m 1 -E '^ERROR|%Error' $$dir/run.log)"; \
		fi; \
	done; \
	exit $$status

# the workload outside the bench at the ends of the stage range, with the
# expected symbols of that stage count; the bench itself never sets ICI_STAGES
BENCH_STAGES := 1 4

bench-stages:
	@status=0; \
	for stages in $(BENCH_STAGES); do \
		dir=$(BENCH_BUILD)/stages$$stages; \
		mkdir -p $$dir; \
		python3 model/gen_cases.py --quiet --release $(RTL_RELEASE) --stages $$stages --out $$dir workload || exit 1; \
		sed -E 's/(parameter int ICI_STAGES = )[0-9]+/\1'$$stages'/' rtl/frangipani_drx.sv \
			> $$dir/frangipani_drx.sv; \
		$(SIM) --timescale 1ns/1ps -nospecify +define+FUNCTIONAL --top $(BENCH_TOP) \
			$(BENCH_FILES) $$dir/frangipani_drx.sv $(BENCH_RTL) $(BENCH_MODELS) \
			+test=workload +cases=$$dir +period_ns=$(BENCH_PERIOD) > $$dir/workload.log 2> $$dir/workload.err; \
		if [ $$? -eq 0 ] && [ "$$(tail -n 1 $$dir/workload.log)" = "BENCH PASS" ]; then \
			echo "PASS workload at ICI_STAGES = $$stages: $$(grep '^FIGURE' $$dir/workload.log)"; \
		else \
			echo "FAIL workload at ICI_STAGES = $$stages (log in $$dir/workload.log)"; status=1; \
		fi; \
	done; \
	exit $$status

cases:
	python3 model/gen_cases.py --release $(RTL_RELEASE) --out tests/cases

# release 2.0's echo acceptance on the model, with release 1.2 seen to fail it
.PHONY: model-echoes
model-echoes:
	@mkdir -p build/model
	cd model && python3 echo_table.py --release 2.0 --workers 4
	@cd model && if python3 echo_table.py --release 1.2 --workers 4 > ../build/model/echoes_1.2.log; then \
		echo "FAIL model-echoes: release 1.2 meets the echo acceptance"; exit 1; \
	else \
		grep "^FAIL" ../build/model/echoes_1.2.log; echo "PASS model-echoes: release 1.2 fails the echo acceptance, as it must"; \
	fi

# release 2.0's switch on the held-out echo packets, with release 1.2 beside it
# and, on the first four seeds, seen to fail the bound. The negative run goes
# ahead when release 2.0 misses, and the target then fails with its status.
.PHONY: model-heldout
model-heldout:
	@mkdir -p build/model
	@cd model && python3 heldout.py --release 2.0 --compare 1.2 --workers 4; status=$$?; \
	if python3 heldout.py --release 1.2 --compare "" --seeds 4 --workers 4 > ../build/model/heldout_1.2.log; then \
		echo "FAIL model-heldout: release 1.2 meets the bound on the held-out packets"; exit 1; \
	else \
		grep "^FAIL" ../build/model/heldout_1.2.log; echo "PASS model-heldout: release 1.2 fails the bound on the held-out packets, as it must"; \
	fi; \
	exit $$status

# enabled cycles of every clock gate in the workload run, with the states
# that hold the top-level gates open; the bench itself stays as sign-off runs it
BENCH_ENABLES := $(BENCH_BUILD)/enables

.PHONY: bench-enables

bench-enables:
	@mkdir -p $(BENCH_ENABLES)
	$(BENCH_VERILATOR) -Mdir $(BENCH_ENABLES)/obj \
		$(BENCH_FILES) tests/bench/gate_enables.sv rtl/frangipani_drx.sv $(BENCH_RTL) $(BENCH_MODELS) \
		> $(BENCH_ENABLES)/build.log 2>&1 || (tail -n 40 $(BENCH_ENABLES)/build.log; exit 1)
	$(BENCH_ENABLES)/obj/V$(BENCH_TOP) +test=workload +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD) \
		> $(BENCH_ENABLES)/workload.log 2>&1
	test "$$(grep -v "^- " $(BENCH_ENABLES)/workload.log | tail -n 1)" = "BENCH PASS"
	@grep -E "^- (enables|phases) " $(BENCH_ENABLES)/workload.log | sed 's/^- //; s/frangipani_drx_tb\.dut\.//'
