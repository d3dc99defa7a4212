rtl/drx_fft_table.sv
rtl/drx_fft_lane.sv
rtl/drx_fft_butterfly.sv
rtl/drx_fft_null.sv
rtl/drx_fft_coarse.sv
rtl/drx_fft.sv
tests/unit/fft/bank_model.sv
tests/unit/fft/tb_fft.sv
