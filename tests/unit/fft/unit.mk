FFT_BUILD := build/unit/fft
FFT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: unit-fft
unit-fft:
	mkdir -p $(FFT_BUILD)
	cd tests/unit/fft && PYTHONPATH=../../../model python3 check_search.py
	PYTHONPATH=model:tests/unit/fft python3 tests/unit/fft/gen_cases.py $(FFT_BUILD)/cases
	$(SIM) -f tests/unit/fft/files.f rtl/cg_icg.sv -v $(FFT_CELLS)/sg13g2_stdcell.v -v $(FFT_CELLS)/sg13g2_udp.v \
		--top tb +cases=$(FFT_BUILD)/cases
