# the project's constraints once the tree is built, with the flow's own margins
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# scan enable
# repair reads the functional constraints, which hold scan_en_i at 0, so it is
# freed here and given the 12 ns input delay and the 40 ns period of shift
# mode, which is the setup check that sign-off makes there. Its hold check
# stays the functional one, which is the same in both modes.
unset_case_analysis [get_ports scan_en_i]
set_input_delay {*}[at_mean_arrival clk_core] -max 12.0 [get_ports scan_en_i]
set_max_delay 40.0 -from [get_ports scan_en_i]

# the banks get more hold margin than the registers, because the SRAM views'
# hold times leave little room for the gap between estimate and extraction
set bank_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_clock"]
set_clock_uncertainty -hold [expr {0.05 + $::env(BANK_HOLD_MARGIN)}] $bank_clocks
