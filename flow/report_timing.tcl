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
switch $::env(LAYOUT_PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    spef {
        source [file dirname [info script]]/corner_spef.tcl
        extract_corner_spefs $::env(LAYOUT_SPEF)
    }
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# the port budgets ask the timer for arrivals, after which it keeps the net
# models it built then, so the extraction is read once more as sign-off does
if {$::env(LAYOUT_PARASITICS) eq "spef"} {
    dict for {corner scale} $::capacitance_scale {
        read_spef -corner $corner "[file rootname $::env(LAYOUT_SPEF)]_$corner.spef"
    }
}
puts "mode $::env(LAYOUT_MODE) constraints $::env(LAYOUT_SDC)"

# endpoint slack by corner, check and clock group
proc endpoints {corner delay} {
    with_output_to_variable text {
        report_checks -corner $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
            -format end -digits 4
    }
    set groups {}
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {group (\S+)} $line -> group]} continue
        if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
            dict lappend groups $group [list $slack $pin]
        }
    }
    return $groups
}

puts "corner check group wns_ns tns_ns failing endpoints"
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set all {}
        set worst {}
        dict for {group ends} [endpoints $corner $delay] {
            lappend worst {*}$ends
            set slacks [lmap end $ends {lindex $end 0}]
            lappend all {*}$slacks
            set failing [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
            puts [format "%s %s %s %.3f %.3f %d %d" $corner $check $group [tcl::mathfunc::min {*}$slacks] \
                [tcl::mathop::+ 0.0 {*}$failing] [llength $failing] [llength $slacks]]
        }
        set failing [lmap slack $all {expr {$slack < 0 ? $slack : [continue]}}]
        puts [format "%s %s all %.3f %.3f %d %d" $corner $check [tcl::mathfunc::min {*}$all] \
            [tcl::mathop::+ 0.0 {*}$failing] [llength $failing] [llength $all]]
        dict set ten_worst "$corner $check" [lrange [lsort -real -index 0 $worst] 0 9]
    }
}

# the ten worst endpoints of each corner and check, to set beside sign-off's
puts "\ncorner check slack_ns endpoint"
dict for {key ends} $ten_worst {
    foreach end $ends {
        puts [format "worst %s %.4f %s" $key {*}$end]
    }
}

# an endpoint without constraints is named with what reaches it: an unloaded
# input port, or the ports that start every path into it
with_output_to_variable text { check_setup -verbose }
puts "\ncheck_setup\n$text\nend check_setup"
set listed 0
foreach line [split $text "\n"] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
        set listed 1
        continue
    }
    if {[regexp {^Warning} $line]} {
        set listed 0
    }
    if {!$listed || ![regexp {^\s+(\S+)$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]
        puts "unconstrained $name port [get_property $port direction] loads $loads"
    } else {
        set starts [lmap start [get_fanin -to [get_pins $name] -startpoints_only] {get_full_name $start}]
        puts "unconstrained $name from [lsort $starts]"
    }
}

report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 3 -digits 3 -fields {fanout cap slew}
    report_checks -corner $corner -path_delay min -group_path_count 3 -digits 3
}
report_design_area
