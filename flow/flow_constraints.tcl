# the project's constraints once the tree is built, with the flow's own margins
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# scan enable is held at 0 in the functional constraints, which would leave the
# scan paths out of hold repair, so it is freed for repair alone; its own setup
# paths belong to shift mode at 40 ns and are left out here
unset_case_analysis [get_ports scan_en_i]
set_false_path -setup -from [get_ports scan_en_i]

# the banks get more hold margin than the registers, because the SRAM views'
# hold times leave little room for the gap between estimate and extraction
set bank_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_clock"]
set_clock_uncertainty -hold [expr {0.05 + $::env(BANK_HOLD_MARGIN)}] $bank_clocks
