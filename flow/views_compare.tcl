# flat timing of a few ports by the sign-off constraints, one corner a session
set_thread_count 1
set corner $::env(VIEWS_CORNER)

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
read_db $::env(VIEWS_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

source [file dirname [info script]]/corner_spef.tcl
set ::capacitance_scale [dict filter $::capacitance_scale key $corner]
if {![dict size $::capacitance_scale]} {
    error "corner_spef.tcl has no capacitance scale for $corner"
}
read_corner_spefs $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner "[file rootname $::env(VIEWS_SPEF)]_$corner.spef"

foreach port $::env(VIEWS_INPUTS) {
    foreach delay {max min} {
        report_checks -from [get_ports $port] -path_delay $delay -fields slew -digits 3
    }
}
foreach port $::env(VIEWS_OUTPUTS) {
    foreach delay {max min} {
        report_checks -to [get_ports $port] -path_delay $delay -fields slew -digits 3
    }
}
