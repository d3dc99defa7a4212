FFT_BUILD := build/unit/fft

.PHONY: unit-fft
unit-fft:
	mkdir -p $(FFT_BUILD)
	cd tests/unit/fft && PYTHONPATH=../../../model python3 check_search.py
	PYTHONPATH=model:tests/unit/fft python3 tests/unit/fft/gen_cases.py $(FFT_BUILD)/cases
	$(SIM) -f tests/unit/fft/files.f --top tb +cases=$(FFT_BUILD)/cases
