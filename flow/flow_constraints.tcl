# the project's constraints once the tree is built, with the flow's own margins
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# scan_en_i keeps the 0 of the functional constraints, as in sign-off, where
# it is constant in both modes; the cell views put no condition on the hold
# check of a scan input, so the scan paths from flop to flop are repaired all
# the same, and only the enable's own tree is left alone

# the banks get more hold margin than the registers, because the SRAM views'
# hold times leave little room for the gap between estimate and extraction
set bank_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_clock"]
set_clock_uncertainty -hold [expr {0.05 + $::env(BANK_HOLD_MARGIN)}] $bank_clocks
