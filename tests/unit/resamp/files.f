rtl/sram_sp_512x64.sv
rtl/drx_pbuf.sv
rtl/drx_resamp_adder.sv
rtl/drx_resamp_select.sv
rtl/drx_resamp_setup.sv
rtl/drx_resamp_loop.sv
rtl/drx_resamp_lane.sv
rtl/drx_resamp.sv
tests/unit/resamp/tb_resamp.sv
