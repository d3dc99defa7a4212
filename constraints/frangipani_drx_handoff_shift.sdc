# clocks
# both clock pins carry the 25 MHz shift clock under their functional names
create_clock -name clk_core -period 40.0 -waveform {0 20.0} [get_ports clk_core]
create_clock -name clk_fabric -period 40.0 -waveform {0 20.0} [get_ports clk_fabric]

set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -setup 0.25 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_clock_uncertainty -setup 0.25 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# on-chip variation
# the block was closed with these derates, and the Liberty arcs hold them
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# scan enable is left free, so that shift and capture are both timed
set_case_analysis 1 [get_ports test_mode_i]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.01 [all_outputs]

# port budgets
# ideal clocks, so each delay counts from the clock edge at the block's registers
set_input_delay -clock clk_core -max 12.0 [get_ports {smp_* soft_ready_i bist_*_i* scan_en_i test_mode_i scan_in_i*}]
set_input_delay -clock clk_core -min 0.0 [get_ports {smp_* soft_ready_i bist_*_i* scan_en_i test_mode_i scan_in_i*}]
set_output_delay -clock clk_core -max 12.0 [get_ports {soft_*_o* bist_rdata_o* scan_out_o*}]
set_output_delay -clock clk_core -min 0.0 [get_ports {soft_*_o* bist_rdata_o* scan_out_o*}]
set_input_delay -clock clk_fabric -max 12.0 [get_ports {pt_data_i* pt_valid_i pt_credit_i axi_awaddr* axi_awprot* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arprot* axi_arvalid axi_rready}]
set_input_delay -clock clk_fabric -min 0.0 [get_ports {pt_data_i* pt_valid_i pt_credit_i axi_awaddr* axi_awprot* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arprot* axi_arvalid axi_rready}]
set_output_delay -clock clk_fabric -max 12.0 [get_ports {pt_data_o* pt_valid_o pt_credit_o axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid irq_o}]
set_output_delay -clock clk_fabric -min 0.0 [get_ports {pt_data_o* pt_valid_o pt_credit_o axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid irq_o}]

# resets
# in test mode the reset pins reach every flop's reset directly and stay
# asynchronous to the shift clock, so they get a plain bound and no removal check
set_max_delay 7.8 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# ports that reach nothing or carry a constant
set_false_path -from [get_ports {axi_awaddr[0] axi_awaddr[1] axi_araddr[0] axi_araddr[1] axi_awprot* axi_arprot* axi_wdata[24] axi_wdata[25] axi_wdata[26] axi_wdata[27] axi_wdata[28] axi_wdata[29] axi_wdata[30] axi_wdata[31] axi_wstrb[3]}]
set_false_path -to [get_ports {axi_bresp* axi_rresp*}]
