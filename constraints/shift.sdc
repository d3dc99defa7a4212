# clocks
# both clock ports carry the 25 MHz shift clock under their functional names
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]

set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -setup 0.25 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_clock_uncertainty -setup 0.25 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# test mode opens the clock gates and hands the reset pins straight to the
# flops, and scan enable is left free, so that shift, capture and the enable's
# own tree to every scan flop are all timed at the shift clock
set_case_analysis 1 [get_ports test_mode_i]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

set core_inputs [get_ports {smp_* soft_ready_i bist_*_i* scan_en_i test_mode_i scan_in_i*}]
set core_outputs [get_ports {soft_*_o* bist_rdata_o* scan_out_o*}]
set fabric_inputs [get_ports {pt_data_i* pt_valid_i pt_credit_i axi_awaddr* axi_awprot* axi_awvalid axi_wdata*
    axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arprot* axi_arvalid axi_rready}]
set fabric_outputs [get_ports {pt_data_o* pt_valid_o pt_credit_o axi_awready axi_wready axi_bresp* axi_bvalid
    axi_arready axi_rdata* axi_rresp* axi_rvalid irq_o}]

set_input_delay {*}$core -max 12.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 12.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$fabric -max 12.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 12.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# resets
# in test mode the reset pins drive every flop's reset directly and stay
# asynchronous to the shift clock, so they get a plain bound and no removal check
set_max_delay 7.8 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
