# clocks
# clk_fabric is clk_core divided by two outside the block, with the rising
# edges aligned at the block's pins, so both clocks share one origin
create_clock -name clk_core -period 7.8125 -waveform {0 3.90625} [get_ports clk_core]
create_clock -name clk_fabric -period 15.625 -waveform {0 7.8125} [get_ports clk_fabric]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.45 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -setup 0.45 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_clock_uncertainty -setup 0.45 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# on-chip variation
# the block was closed with these derates, and the Liberty arcs hold them
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
set_case_analysis 0 [get_ports scan_en_i]
set_case_analysis 0 [get_ports test_mode_i]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.01 [all_outputs]

# port budgets
# the clocks are ideal here, so each delay counts from the clock edge at the
# block's registers; the SoC tree must reach its own registers at the
# block's insertion delay for the budgets to hold as written

# samples, west
set_input_delay -clock clk_core -max 3.1 [get_ports {smp_valid_i smp_re_i* smp_im_i*}]
set_input_delay -clock clk_core -min 0.0 [get_ports {smp_valid_i smp_re_i* smp_im_i*}]

# soft symbols, east
set_input_delay -clock clk_core -max 3.9 [get_ports soft_ready_i]
set_input_delay -clock clk_core -min 0.0 [get_ports soft_ready_i]
set_output_delay -clock clk_core -max 3.9 [get_ports soft_*_o*]
set_output_delay -clock clk_core -min 0.0 [get_ports soft_*_o*]

# pass-through, west in and east out
set_input_delay -clock clk_fabric -max 7.0 [get_ports {pt_data_i* pt_valid_i pt_credit_i}]
set_input_delay -clock clk_fabric -min 0.0 [get_ports {pt_data_i* pt_valid_i pt_credit_i}]
set_output_delay -clock clk_fabric -max 7.0 [get_ports {pt_data_o* pt_valid_o pt_credit_o}]
set_output_delay -clock clk_fabric -min 0.0 [get_ports {pt_data_o* pt_valid_o pt_credit_o}]

# axi and interrupt, north
set_input_delay -clock clk_fabric -max 7.0 [get_ports {axi_awaddr* axi_awprot* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arprot* axi_arvalid axi_rready}]
set_input_delay -clock clk_fabric -min 0.0 [get_ports {axi_awaddr* axi_awprot* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arprot* axi_arvalid axi_rready}]
set_output_delay -clock clk_fabric -max 7.0 [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid irq_o}]
set_output_delay -clock clk_fabric -min 0.0 [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid irq_o}]

# sram bist, south
set_input_delay -clock clk_core -max 3.9 [get_ports bist_*_i*]
set_input_delay -clock clk_core -min 0.0 [get_ports bist_*_i*]
set_output_delay -clock clk_core -max 3.9 [get_ports bist_rdata_o*]
set_output_delay -clock clk_core -min 0.0 [get_ports bist_rdata_o*]

# scan and test, south
set_input_delay -clock clk_core -max 3.9 [get_ports {scan_en_i test_mode_i scan_in_i*}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_en_i test_mode_i scan_in_i*}]
set_output_delay -clock clk_core -max 3.9 [get_ports scan_out_o*]
set_output_delay -clock clk_core -min 0.0 [get_ports scan_out_o*]

# resets
# the reset pins are asynchronous and reach only the first stage of their
# synchronizer, so they get a plain bound and no hold check
set_max_delay 7.8 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# ports that reach nothing or carry a constant
set_false_path -from [get_ports {axi_awaddr[0] axi_awaddr[1] axi_araddr[0] axi_araddr[1] axi_awprot* axi_arprot* axi_wdata[24] axi_wdata[25] axi_wdata[26] axi_wdata[27] axi_wdata[28] axi_wdata[29] axi_wdata[30] axi_wdata[31] axi_wstrb[3]}]
set_false_path -to [get_ports {axi_bresp* axi_rresp*}]
