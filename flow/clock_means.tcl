# mean register arrival of each clock at one corner, measured as the views
# measure it: one corner in the session, an ideal edge at the clock pins
set corner $::env(MEANS_CORNER)
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set banks $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set suffixes {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $suffixes $corner] cell_suffix bank_suffix
define_corners $corner
read_liberty -corner $corner $cells/sg13g2_stdcell_$cell_suffix.lib
foreach macro $macros {
    read_liberty -corner $corner $banks/${macro}_$bank_suffix.lib
}
read_db $::env(MEANS_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef -corner $corner $::env(MEANS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MEANS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(MEANS_SPEF)
foreach clock {clk_core clk_fabric} {
    puts [format "insertion %s %s mean %.4f" $corner $clock [mean_clock_arrival $clock]]
}
