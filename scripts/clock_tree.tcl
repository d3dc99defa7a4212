set_thread_count 4

foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(CLOCK_RC)
estimate_parasitics -placement

puts "clock_tree mode $::env(CLOCK_MODE) corner $::env(CLOCK_CORNER)"

# clock-path slew limits of the constraints, by clock name
set limits {}
set file [open $::env(CLOCK_SDC)]
set text [read $file]
close $file
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    if {![regexp {^\s*set_max_transition\M.*\s-clock_path\M} $line]} {
        continue
    }
    if {![regexp {^\s*set_max_transition\s+(?:-\w+\s+)*([0-9.eE+-]+)\s+(\[.*\])\s*$} $line -> value objects]} {
        error "clock-path slew limit not understood: $line"
    }
    foreach clock [subst $objects] {
        set name [get_property $clock name]
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}

# every pin from the clock port to the register and macro clock pins
proc clock_tree {port} {
    set tree {}
    set sinks {}
    set others {}
    set seen {}
    set nets [list [get_nets -of_objects $port]]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            lappend tree $pin
            set inst [get_property $pin instance]
            set macro [expr {[get_property $inst is_macro] || [get_property $inst is_memory]}]
            set register [expr {[get_property $inst is_sequential] && ![get_property $inst is_clock_gate]}]
            if {$macro || $register || [get_property $pin is_register_clock]} {
                if {$macro || [get_property $pin is_register_clock]} {
                    lappend sinks $pin
                } else {
                    lappend others $pin
                }
                continue
            }
            foreach out [get_pins -of_objects $inst] {
                if {[get_property $out direction] ne "output"} {
                    continue
                }
                lappend tree $out
                set next [get_nets -quiet -of_objects $out]
                if {$next ne "" && ![dict exists $seen [get_full_name $next]]} {
                    dict set seen [get_full_name $next] 1
                    lappend nets $next
                }
            }
        }
    }
    list $tree $sinks $others
}

set block [ord::get_db_block]
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set port [get_property $clock sources]
    lassign [clock_tree $port] tree sinks others
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
    puts "clock_tree tree $name port_loads $fanout pins [llength $tree] sinks [llength $sinks] data_pins [llength $others]"

    set arrivals {}
    foreach pin $sinks {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        error "no register or macro clock pin on $name"
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock_tree latency %s min %.4f mean %.4f max %.4f skew %.4f" $name \
        [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

    set worst 0.0
    set worst_pin ""
    set over {}
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : "none"}]
    foreach pin $tree {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "none" && $slew > $limit} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    puts [format "clock_tree slew %s limit %s worst %.4f over %d at %s" $name $limit $worst [llength $over] $worst_pin]
    foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
        puts [format "clock_tree over %s %s %.4f" $name [lindex $item 0] [lindex $item 1]]
    }
}

# core utilization from the masters' areas
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set areas [dict create cells 0.0 macros 0.0 fill 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        dict set areas fill [expr {[dict get $areas fill] + $area}]
    } else {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
}
puts [format "clock_tree area core %.1f cells %.1f macros %.1f fill %.1f" $core_area \
    [dict get $areas cells] [dict get $areas macros] [dict get $areas fill]]
puts "clock_tree done"
