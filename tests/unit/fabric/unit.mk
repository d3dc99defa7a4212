FABRIC_BUILD := build/fabric
FABRIC_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FABRIC_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

FABRIC_SOURCES := \
	rtl/rst_sync.sv \
	rtl/sram_sp_512x64.sv \
	rtl/sram_dp_512x32.sv \
	rtl/sram_sp_256x64.sv \
	rtl/cg_icg.sv \
	rtl/drx_regs.sv \
	rtl/drx_pt.sv \
	rtl/drx_bist.sv \
	$(FABRIC_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(FABRIC_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(FABRIC_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(FABRIC_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(FABRIC_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	-v $(FABRIC_CELLS)/sg13g2_stdcell.v \
	-v $(FABRIC_CELLS)/sg13g2_udp.v \
	tests/unit/fabric/tb_fabric.sv

.PHONY: unit-fabric
unit-fabric:
	mkdir -p $(FABRIC_BUILD)
	python3 tests/unit/fabric/gen_regs.py --seed 1 --out $(FABRIC_BUILD)/regs.vec
	$(SIM) +define+FUNCTIONAL -I tests/unit/fabric --top tb --seed 1 $(FABRIC_SOURCES) +vectors=$(FABRIC_BUILD)/regs.vec
