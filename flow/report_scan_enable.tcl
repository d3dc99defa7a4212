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
set block [ord::get_db_block]

# the tree, from the port through buffers and inverters
set level 0
set nets [list [[$block findBTerm scan_en_i] getNet]]
set tree {}
set sinks {}
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                dict set tree [$inst getName] [list [expr {$level + 1}] $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            } else {
                lappend sinks [list $level $master [$iterm getMTerm]]
            }
        }
    }
    set nets $next
    incr level
}

set counts {}
set prefixes {}
dict for {name entry} $tree {
    dict incr counts [lindex $entry 1]
    regexp {^([a-z_]+)} $name -> prefix
    dict incr prefixes $prefix
}
set scan_levels [lmap sink $sinks {
    expr {[[lindex $sink 2] getName] eq "SCE" ? [lindex $sink 0] : [continue]}
}]
puts "tree cells [dict size $tree]"
puts "tree masters [lsort -stride 2 -index 0 $counts]"
puts "tree names [lsort -stride 2 -index 0 $prefixes]"
puts "scan enable pins [llength $scan_levels] levels [tcl::mathfunc::min {*}$scan_levels] to [tcl::mathfunc::max {*}$scan_levels]"
set others {}
foreach sink $sinks {
    if {[[lindex $sink 2] getName] ne "SCE"} {
        dict incr others "[lindex $sink 1]/[[lindex $sink 2] getName]"
    }
}
puts "other loads $others"

# shift mode
source [file dirname [info script]]/corner_spef.tcl
if {$::env(LAYOUT_PARASITICS) eq "spef"} {
    read_corner_spefs $::env(LAYOUT_SPEF)
} else {
    estimate_parasitics -$::env(LAYOUT_PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
if {$::env(LAYOUT_PARASITICS) eq "spef"} {
    dict for {corner scale} $::capacitance_scale {
        read_spef -corner $corner "[file rootname $::env(LAYOUT_SPEF)]_$corner.spef"
    }
}

# insertion delay is the path delay from the port, the input budget and the
# clock arrival that it counts from taken off
set scan_pins [get_pins -hierarchical */SCE]
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -from [get_ports scan_en_i] -to $scan_pins -corner $corner \
            -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set slacks [lmap end $ends {$end slack}]
        set delays {}
        foreach end $ends {
            lappend delays [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        }
        puts [format "%s %s paths %d worst_slack_ns %.3f insertion_ns %.3f to %.3f" $corner $check \
            [llength $ends] [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}] \
            [expr {[tcl::mathfunc::min {*}$delays] * 1e9}] [expr {[tcl::mathfunc::max {*}$delays] * 1e9}]]
    }
    report_checks -from [get_ports scan_en_i] -corner $corner -path_delay max -fields {slew cap fanout} -digits 3
    report_checks -from [get_ports scan_en_i] -corner $corner -path_delay min -fields {slew} -digits 3
}
