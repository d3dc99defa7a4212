SYNC_BUILD := build/unit/sync
SYNC_RTL := rtl/drx_sync.sv rtl/drx_sync_corr.sv rtl/drx_sync_fit.sv rtl/drx_sync_scale.sv rtl/cg_icg.sv
SYNC_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: unit-sync
unit-sync:
	python3 tests/unit/sync/sync_cases.py $(SYNC_BUILD)
	$(SIM) --timescale 1ns/1ps $(SYNC_RTL) tests/unit/sync/tb_drx_sync.sv \
		-v $(SYNC_CELLS)/sg13g2_stdcell.v -v $(SYNC_CELLS)/sg13g2_udp.v \
		--top tb +stim=$(SYNC_BUILD)/stim.txt +expect=$(SYNC_BUILD)/expect.txt
