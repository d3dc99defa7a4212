# fill moved away from the nets of every path that fill, taken as grounded
# metal, brings within the margin: it leaves the same layer within the
# keep-out and the metal layers just above and below the wires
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
set tech [[ord::get_db] getTech]
set margin $::env(ECO_FILL_MARGIN)

# the clock nets from the launching register back to the root, through
# the tree's buffers and gates
proc launch_clock_nets {start} {
    set block [ord::get_db_block]
    set names {}
    set pin [get_full_name $start]
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
        return {}
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        return {}
    }
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$iterm ne "NULL" && $depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        lappend names [$net getName]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set iterm NULL
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getNet] getSigType] eq "CLOCK"} {
                set iterm $candidate
            }
        }
    }
    return $names
}

# nets of the setup paths within the margin at the slow corner, in both
# modes, with the fill's extraction, and the clock nets that launch them;
# fill only adds to hold slack
set nets {}
foreach mode {func shift} {
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(FILL_TIMING_DIR)/fill_$corner.spef
    }
    foreach {corner delay} {slow max} {
        set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin]
        puts "$mode $corner $delay: [llength $ends] endpoints within $margin ns with fill"
        foreach end $ends {
            foreach point [get_property $end points] {
                set net [get_nets -quiet -of_objects [get_property $point pin]]
                if {$net ne ""} {
                    dict set nets [get_full_name $net] 1
                }
            }
            set start [get_property $end startpoint]
            if {[get_property -quiet $start direction] eq "input" && [get_ports -quiet [get_full_name $start]] eq ""} {
                set start [get_pins [get_full_name $start]]
            }
            foreach name [launch_clock_nets $start] {
                dict set nets $name 1
            }
        }
    }
}

# wire shapes of those nets by metal layer
set shapes {}
set wired 0
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr wired
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        dict lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
}

# the layers each fill layer answers to: itself and its metal neighbours
set metals {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend metals [$layer getName]
    }
}
set held_layers [split $::env(ECO_HELD_LAYERS)]
set keepout [expr {round($::env(ECO_FILL_KEEPOUT) * [$tech getDbUnitsPerMicron])}]
set keepout_adjacent [expr {round($::env(ECO_FILL_KEEPOUT_ADJACENT) * [$tech getDbUnitsPerMicron])}]
set tile [expr {round($::env(ECO_FILL_TILE) * [$tech getDbUnitsPerMicron])}]
set buckets {}
dict for {layer boxes} $shapes {
    set index [lsearch -exact $metals $layer]
    foreach neighbour [list [lindex $metals [expr {$index - 1}]] $layer [lindex $metals [expr {$index + 1}]]] {
        if {$neighbour eq "" || $neighbour in $held_layers} continue
        set reach [expr {$neighbour eq $layer ? $keepout : $keepout_adjacent}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set box [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
            for {set tx [expr {($x0 - $reach) / $tile}]} {$tx <= ($x1 + $reach) / $tile} {incr tx} {
                for {set ty [expr {($y0 - $reach) / $tile}]} {$ty <= ($y1 + $reach) / $tile} {incr ty} {
                    dict lappend buckets "$neighbour $tx $ty" $box
                }
            }
        }
    }
}

set removed {}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    set fx0 [$rect xMin]
    set fy0 [$rect yMin]
    set fx1 [$rect xMax]
    set fy1 [$rect yMax]
    set hit 0
    foreach key [lsort -unique [list "$layer [expr {$fx0 / $tile}] [expr {$fy0 / $tile}]" "$layer [expr {$fx1 / $tile}] [expr {$fy1 / $tile}]" \
                     "$layer [expr {$fx0 / $tile}] [expr {$fy1 / $tile}]" "$layer [expr {$fx1 / $tile}] [expr {$fy0 / $tile}]"]] {
        if {![dict exists $buckets $key]} continue
        foreach box [dict get $buckets $key] {
            lassign $box x0 y0 x1 y1
            if {$x0 < $fx1 && $x1 > $fx0 && $y0 < $fy1 && $y1 > $fy0} {
                set hit 1
                break
            }
        }
        if {$hit} break
    }
    if {$hit} {
        dict incr removed $layer
        odb::dbFill_destroy $fill
    }
}

set report [open $::env(FILL_KEEPOUT_REPORT) w]
puts $report "nets [dict size $nets] wired $wired margin_ns $margin keepout_um $::env(ECO_FILL_KEEPOUT) adjacent_um $::env(ECO_FILL_KEEPOUT_ADJACENT)"
dict for {layer count} $removed {
    puts $report "fill_removed $layer $count"
}
close $report
utl::info FLW 969 "[dict size $nets] nets within $margin ns with fill, [tcl::mathfunc::max 0 {*}[dict values $removed]] fill shapes at most on a layer taken out"
write_db $::env(LAYOUT_OUT)
