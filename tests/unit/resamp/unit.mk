RESAMP_BUILD := build/resamp
RESAMP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESAMP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESAMP_SOURCES := +define+FUNCTIONAL $(RESAMP_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(RESAMP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	rtl/cg_icg.sv -v $(RESAMP_CELLS)/sg13g2_stdcell.v -v $(RESAMP_CELLS)/sg13g2_udp.v -f tests/unit/resamp/files.f

.PHONY: unit-resamp resamp-lanes

unit-resamp: resamp-lanes
	python3 tests/unit/resamp/gen_vectors.py unit $(RESAMP_BUILD)/unit
	$(SIM) $(RESAMP_SOURCES) --top tb_resamp +vectors=$(RESAMP_BUILD)/unit

resamp-lanes:
	python3 tests/unit/resamp/gen_vectors.py lanes $(RESAMP_BUILD)/lanes
	$(SIM) $(RESAMP_SOURCES) --top tb_resamp +vectors=$(RESAMP_BUILD)/lanes +lanes
