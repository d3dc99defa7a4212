# the platform's cell views, which sign-off reads too, and the kit's SRAM views
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set banks $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
define_corners slow fast
foreach {corner cell_suffix bank_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $cells/sg13g2_stdcell_$cell_suffix.lib
    foreach macro $macros {
        read_liberty -corner $corner $banks/${macro}_$bank_suffix.lib
    }
}
read_db $::env(LAYOUT_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set work $::env(FILL_TIMING_DIR)
set mode $::env(LAYOUT_MODE)

proc read_extraction {name} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::work/${name}_$corner.spef
    }
}

read_extraction no_fill
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# worst slack of every endpoint, over all path groups
proc endpoints {corner delay} {
    with_output_to_variable text {
        report_checks -corner $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
            -format end -digits 4
    }
    set slacks [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
            if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
                dict set slacks $pin $slack
            }
        }
    }
    return $slacks
}

# the port budgets were set from the clock arrivals without fill and are kept
# with fill, because the SoC times the ports by the block's views, which carry
# no fill; the extraction read before them is read again as sign-off does
foreach variant {no_fill fill} {
    read_extraction $variant
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            dict set slack $variant $corner $check [endpoints $corner $delay]
        }
    }
    puts "worst paths with $variant, mode $mode"
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 2 -digits 3 -fields {fanout cap slew} -format full_clock_expanded
        report_checks -corner $corner -path_delay min -group_path_count 2 -digits 3 -fields {fanout cap slew} -format full_clock_expanded
    }
}

# full paths to the first twenty endpoints that fail with fill, with fill and
# again without it, for the log
set failing {}
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        dict for {pin value} [dict get $slack fill $corner $check] {
            if {$value < 0} {
                lappend failing [list $corner $delay $pin]
            }
        }
    }
}
foreach variant {fill no_fill} {
    read_extraction $variant
    foreach end [lrange $failing 0 19] {
        lassign $end corner delay pin
        puts "failing endpoint $pin with $variant, mode $mode"
        report_checks -corner $corner -path_delay $delay -to [get_pins $pin] -digits 3 -fields {fanout cap slew} \
            -format full_clock_expanded
    }
}

# report
set out [open $::env(FILL_TIMING_REPORT) w]
puts $out "mode $mode"
puts $out "layout $::env(LAYOUT_DB)"
puts $out "fill_shapes [llength [[ord::get_db_block] getFills]]"
puts $out "corner check no_fill_ns fill_ns change_ns no_fill_failing fill_failing"
foreach corner {slow fast} {
    foreach check {setup hold} {
        set before [dict get $slack no_fill $corner $check]
        set after [dict get $slack fill $corner $check]
        if {[dict size $before] == 0 || [lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
            utl::error FLW 952 "$mode $corner $check: [dict size $before] endpoints without fill, [dict size $after] with"
        }
        set worst_before [tcl::mathfunc::min {*}[dict values $before]]
        set worst_after [tcl::mathfunc::min {*}[dict values $after]]
        set failing_before [llength [lmap value [dict values $before] {expr {$value < 0 ? 1 : [continue]}}]]
        set failing_after [llength [lmap value [dict values $after] {expr {$value < 0 ? 1 : [continue]}}]]
        puts $out [format "worst %s %s %.3f %.3f %+.3f %d %d" $corner $check $worst_before $worst_after \
            [expr {$worst_after - $worst_before}] $failing_before $failing_after]
    }
}

# the ten worst endpoints with fill, and the endpoint that fill moved most
puts $out "corner check no_fill_ns fill_ns change_ns endpoint"
foreach corner {slow fast} {
    foreach check {setup hold} {
        set before [dict get $slack no_fill $corner $check]
        set after [dict get $slack fill $corner $check]
        set ranked [lsort -real -stride 2 -index 1 $after]
        foreach {pin value} [lrange $ranked 0 19] {
            puts $out [format "path %s %s %.4f %.4f %+.4f %s" $corner $check [dict get $before $pin] $value \
                [expr {$value - [dict get $before $pin]}] $pin]
        }
        set most ""
        set change 0.0
        dict for {pin value} $after {
            if {$value - [dict get $before $pin] < $change} {
                set change [expr {$value - [dict get $before $pin]}]
                set most $pin
            }
        }
        if {$most ne ""} {
            puts $out [format "largest %s %s %.4f %.4f %+.4f %s" $corner $check [dict get $before $most] \
                [dict get $after $most] $change $most]
        }
    }
}
close $out
