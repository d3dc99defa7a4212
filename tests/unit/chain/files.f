rtl/drx_pilot.sv
rtl/drx_ici.sv
rtl/drx_out.sv
tests/unit/chain/tb_chain.sv
