SEQ_BUILD := build/control/seq
SEQ_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SEQ_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SEQ_SEEDS := 1 2 3 4

SEQ_SOURCES := \
	tests/unit/seq/tb_seq.sv \
	rtl/drx_seq.sv \
	rtl/cg_icg.sv \
	-v $(SEQ_CELLS)/sg13g2_stdcell.v \
	-v $(SEQ_CELLS)/sg13g2_udp.v

SEQ_MEM_SOURCES := \
	+define+FUNCTIONAL \
	tests/unit/seq/tb_mem.sv \
	rtl/drx_fdmem.sv \
	rtl/drx_chmem.sv \
	rtl/sram_dp_512x32.sv \
	rtl/sram_sp_256x64.sv \
	rtl/cg_icg.sv \
	-v $(SEQ_CELLS)/sg13g2_stdcell.v \
	-v $(SEQ_CELLS)/sg13g2_udp.v \
	-v $(SEQ_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	-v $(SEQ_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	-v $(SEQ_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	-v $(SEQ_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: unit-seq seq-memories

# the clock gates are the kit's cell models, so each responder runs on a real gated clock
unit-seq: seq-memories
	mkdir -p $(SEQ_BUILD)
	@for seed in $(SEQ_SEEDS); do \
		$(SIM) --timescale 1ns/1ps -nospecify --seed $$seed --top tb_seq $(SEQ_SOURCES) > $(SEQ_BUILD)/seq_$$seed.log 2>&1; \
		status=$$?; \
		grep -v '^PASS' $(SEQ_BUILD)/seq_$$seed.log | head -n 20; \
		if [ $$status -ne 0 ] || ! grep -q '^PASS seq' $(SEQ_BUILD)/seq_$$seed.log; then \
			echo "FAIL unit-seq seed $$seed"; \
			exit 1; \
		fi; \
	done
	@echo "PASS unit-seq"

seq-memories:
	mkdir -p $(SEQ_BUILD)
	$(SIM) --timescale 1ns/1ps --seed 1 --top tb_mem $(SEQ_MEM_SOURCES)
