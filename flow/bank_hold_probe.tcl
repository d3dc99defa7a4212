# hold slack at the SRAM inputs of a routed layout at the fast corner, and
# the delay of the hold cells that repair put ahead of each pin, so that the
# slack each pin would have without them can be read
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set banks $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
define_corners fast
read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner fast $banks/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(LAYOUT_DB)
read_spef -corner fast $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(PROBE_OUT) w]
puts $out "pin\tslack\thold_cells\tchain_delay"
set pins 0
foreach inst [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_min]
        if {$slack eq "" || abs($slack) > 1e10} continue

        # walk back through the hold cells that drive the pin
        set chain 0
        set delay 0.0
        set net [get_nets -of_objects $pin]
        while {1} {
            set driver [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            if {![string match hold* [get_full_name $cell]]} break
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set delay [expr {$delay + [get_property $driver arrival_min_rise] - [get_property $input arrival_min_rise]}]
            incr chain
            set net [get_nets -of_objects $input]
        }
        puts $out "[get_full_name $pin]\t[format %.4f $slack]\t$chain\t[format %.4f $delay]"
        incr pins
    }
}
close $out
puts "probed $pins bank input pins"
