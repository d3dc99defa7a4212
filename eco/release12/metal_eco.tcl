# metal-only fix of design review finding R1.2-1 on the release 1.1 layout:
# every register of the sync that must drop its state when search falls
# gets the live search signal ANDed into its data input, from spare cells
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(FLOW_SOURCE)/common.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

# registers of the fix, as the new RTL names them
set pattern {^u_sync\.(search_(early|mid|late)|slot_valid\[[0-3]\]|miss|found_wait|fill_wait|found|above_centre|u_scale\.busy)\$_DFF}
set registers {}
foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
        lappend registers $inst
    }
}
if {[llength $registers] != 13} {
    utl::error FLW 960 "[llength $registers] registers of the fix found, 13 expected"
}

# the sequencer's search register drives the sync's search input
set source_reg ""
foreach inst [$block getInsts] {
    if {[regexp {^u_seq\.search\$_DFF} [plain_name $inst]]} {
        set source_reg $inst
    }
}
if {$source_reg eq ""} {
    utl::error FLW 961 "no search register in the sequencer"
}
set search [[$source_reg findITerm Q] getNet]

# free spares: no load on their output
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+$} $name]} continue
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    dict lappend free [[$inst getMaster] getName] $inst
}

proc take_spare {master x y} {
    global free
    set best ""
    set best_distance 0
    foreach inst [dict get $free $master] {
        set d [distance $inst $x $y]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        utl::error FLW 962 "no free spare $master"
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    $best setDoNotTouch 0
    global used_spares
    lappend used_spares $best
    return $best
}

# an input leaves its tie net for a signal net
set changed {}
set used_spares {}
proc join_input {inst pin net} {
    global changed
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        lappend changed $old
    }
    $iterm connect $net
    lappend changed $net
}

set eco_records {}
global_route -start_incremental

# search buffered beside its register, so that the long branches to the
# sync's registers do not load the sequencer's flop; the registers within
# the reach share branches of at most the library's fanout, west to east,
# and a register farther away gets a branch of its own
lassign [$source_reg getLocation] source_x source_y
set reach [expr {round($::env(ECO_BRANCH_REACH) * [$tech getDbUnitsPerMicron])}]
set near {}
set groups {}
foreach register $registers {
    if {[distance $register $source_x $source_y] > $reach} {
        lappend groups [list $register]
    } else {
        lappend near [list [lindex [$register getLocation] 0] $register]
    }
}
set near [lmap entry [lsort -integer -index 0 $near] {lindex $entry 1}]
set count [expr {([llength $near] + $::env(ECO_BRANCH_FANOUT) - 1) / $::env(ECO_BRANCH_FANOUT)}]
set size [expr {([llength $near] + $count - 1) / $count}]
for {set index 0} {$index < [llength $near]} {incr index $size} {
    lappend groups [lrange $near $index [expr {$index + $size - 1}]]
}
set branch_of {}
foreach group $groups {
    set name "eco_search_[llength [lsort -unique [dict values $branch_of]]]"
    set buffer [take_spare sg13g2_buf_2 $source_x $source_y]
    set branch [odb::dbNet_create $block $name]
    join_input $buffer A $search
    [$buffer findITerm X] connect $branch
    lappend changed $branch
    lappend eco_records [list [$buffer getName] sg13g2_buf_2 [plain_name $source_reg] [$search getName] $name]
    foreach register $group {
        dict set branch_of [$register getName] $branch
    }
}

# each register's data input through a spare mux whose other input stays
# tied low: D = search ? D : 0
foreach register $registers {
    set data [$register findITerm D]
    set old [$data getNet]
    lassign [$register getLocation] x y
    set mux [take_spare sg13g2_mux2_1 $x $y]
    set gated [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9]+} [plain_name $register] _]"]
    $data disconnect
    $data connect $gated
    [$mux findITerm X] connect $gated
    join_input $mux A1 $old
    join_input $mux S [dict get $branch_of [$register getName]]
    lappend changed $gated
    lappend eco_records [list [$mux getName] sg13g2_mux2_1 [plain_name $register] [$old getName] [$gated getName]]
}

set changed [lsort -unique $changed]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setDoNotTouch 0
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt

# the router takes fill for fixed metal, so fill leaves the gcells of the new
# routes and the ring round them, on every layer below TopMetal1, and goes
# back after routing wherever it keeps its spacing to the new wires
set tile [expr {round($::env(ECO_FILL_TILE) * [$tech getDbUnitsPerMicron])}]
set cleared {}
foreach net $changed {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set tx [expr {[$box xMin] / $tile - 1}]} {$tx <= [$box xMax] / $tile + 1} {incr tx} {
            for {set ty [expr {[$box yMin] / $tile - 1}]} {$ty <= [$box yMax] / $tile + 1} {incr ty} {
                dict set cleared "$tx $ty" 1
            }
        }
    }
}
set held_layers [split $::env(ECO_HELD_LAYERS)]
set guide_layers {}
foreach net $changed {
    foreach guide [$net getGuides] {
        dict incr guide_layers [[$guide getLayer] getName]
    }
}
utl::info FLW 966 "guides of the changed nets by layer: $guide_layers"
foreach layer $held_layers {
    if {[dict exists $guide_layers $layer]} {
        utl::error FLW 967 "a changed net is guided on $layer, which the fix must not change"
    }
}
set lifted {}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer in $held_layers} continue
    set rect [$fill getRect]
    set x0 [expr {[$rect xMin] / $tile}]
    set y0 [expr {[$rect yMin] / $tile}]
    set x1 [expr {[$rect xMax] / $tile}]
    set y1 [expr {[$rect yMax] / $tile}]
    if {[dict exists $cleared "$x0 $y0"] || [dict exists $cleared "$x1 $y1"]
        || [dict exists $cleared "$x0 $y1"] || [dict exists $cleared "$x1 $y0"]} {
        lappend lifted [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$fill maskNumber]]
        odb::dbFill_destroy $fill
    }
}
utl::info FLW 964 "[llength $lifted] fill shapes lifted from [dict size $cleared] tiles"

# every shape of a net's wire, to tell which nets the router moved
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lappend shapes [concat [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getVia] getName]}] [$shape getViaXY]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    lsort $shapes
}

# the router moves wires already in place to make way, so every other net
# is special while the new ones are routed: its wire is detached, and where
# it crosses the new routes' tiles a copy of its shapes stands as fixed metal
set xs [lmap key [dict keys $cleared] {lindex $key 0}]
set ys [lmap key [dict keys $cleared] {lindex $key 1}]
set area_x0 [expr {[tcl::mathfunc::min {*}$xs] * $tile}]
set area_y0 [expr {[tcl::mathfunc::min {*}$ys] * $tile}]
set area_x1 [expr {([tcl::mathfunc::max {*}$xs] + 1) * $tile}]
set area_y1 [expr {([tcl::mathfunc::max {*}$ys] + 1) * $tile}]

# wires over the pins of the spares and registers of the patch may give way,
# since fixed metal there would shut the pins in
set margin [expr {round($::env(ECO_PIN_MARGIN) * [$tech getDbUnitsPerMicron])}]
set pin_areas {}
foreach inst [concat $used_spares $registers] {
    set box [$inst getBBox]
    lappend pin_areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc over_pins {wire} {
    global pin_areas
    set box [$wire getBBox]
    set near 0
    foreach area $pin_areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set near 1
            break
        }
    }
    if {!$near} {
        return 0
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        set box [$shape getBox]
        foreach area $pin_areas {
            lassign $area x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                return 1
            }
        }
    }
    return 0
}

set held {}
set yielding {}
set copies 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {[$net getSigType] ne "CLOCK" && [over_pins $wire]} {
            lappend yielding $net
            continue
        }
        set box [$wire getBBox]
        if {[$box xMin] < $area_x1 && [$box xMax] > $area_x0 && [$box yMin] < $area_y1 && [$box yMax] > $area_y0} {
            set copy [odb::dbSWire_create $net ROUTED]
            set iterator [odb::dbWireShapeItr]
            $iterator begin $wire
            set shape [odb::dbShape]
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] vx vy
                    if {[$shape getTechVia] ne "NULL"} {
                        odb::dbSBox_create $copy [$shape getTechVia] $vx $vy NONE
                    } else {
                        odb::dbSBox_create $copy [$shape getVia] $vx $vy NONE
                    }
                } else {
                    odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr copies
            }
        }
        $wire detach
    }
    $net setSpecial
    lappend held [list $net $wire]
}
utl::info FLW 968 "[llength $held] nets held, $copies shapes standing as fixed metal, [llength $yielding] over the patch's pins free to move"

# only the patch's nets and those free to move can change
set before {}
foreach net [concat $changed $yielding] {
    dict set before [$net getName] [wire_shapes $net]
}

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -droute_end_iter 64 -verbose 1

foreach entry $held {
    lassign $entry net wire
    $net destroySWires
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
}

check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log

set rerouted {}
foreach net [concat $changed $yielding] {
    if {[dict get $before [$net getName]] ne [wire_shapes $net]} {
        lappend rerouted $net
    }
}

# wire shapes of the nets that could move, by layer, vias by their metal
# enclosures
set shapes {}
foreach net [concat $changed $yielding] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] vx vy
            foreach box [$via getBoxes] {
                dict lappend shapes [[$box getTechLayer] getName] \
                    [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
            }
        } else {
            dict lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# lifted fill goes back, and then every fill shape closer to a new wire
# than the fill rules allow goes: the router keeps only metal spacing from
# fill, so wires that left the cleared tiles may pass fill too closely
set spacing [expr {round($::env(ECO_FILL_SPACING) * [$tech getDbUnitsPerMicron])}]
foreach shape $lifted {
    lassign $shape layer fx0 fy0 fx1 fy1 mask
    odb::dbFill_create $block 0 $mask [$tech findLayer $layer] $fx0 $fy0 $fx1 $fy1
}
set buckets {}
dict for {layer boxes} $shapes {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set tx [expr {($x0 - $spacing) / $tile}]} {$tx <= ($x1 + $spacing) / $tile} {incr tx} {
            for {set ty [expr {($y0 - $spacing) / $tile}]} {$ty <= ($y1 + $spacing) / $tile} {incr ty} {
                dict lappend buckets "$layer $tx $ty" $box
            }
        }
    }
}
set removed {}
set dropped 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    set fx0 [$rect xMin]
    set fy0 [$rect yMin]
    set fx1 [$rect xMax]
    set fy1 [$rect yMax]
    set clash 0
    foreach corner [list "$layer [expr {$fx0 / $tile}] [expr {$fy0 / $tile}]" "$layer [expr {$fx1 / $tile}] [expr {$fy1 / $tile}]" \
                        "$layer [expr {$fx0 / $tile}] [expr {$fy1 / $tile}]" "$layer [expr {$fx1 / $tile}] [expr {$fy0 / $tile}]"] {
        if {![dict exists $buckets $corner]} continue
        foreach box [dict get $buckets $corner] {
            lassign $box x0 y0 x1 y1
            if {$x0 < $fx1 + $spacing && $x1 > $fx0 - $spacing && $y0 < $fy1 + $spacing && $y1 > $fy0 - $spacing} {
                set clash 1
                break
            }
        }
        if {$clash} break
    }
    if {$clash} {
        dict incr removed $layer
        odb::dbFill_destroy $fill
        incr dropped
    }
}
utl::info FLW 965 "[llength $lifted] lifted fill shapes back, $dropped fill shapes left out beside new wires"

# record of the patch
set report [open $::env(REPORTS_DIR)/metal_eco.txt w]
foreach record $eco_records {
    puts $report "spare [join $record { }]"
}
foreach net $rerouted {
    puts $report "rerouted [$net getName] [expr {[dict get $before [$net getName]] eq "none" ? "new" : "moved"}]"
}
dict for {layer count} $removed {
    puts $report "fill_removed $layer $count"
}
foreach layer [lsort [dict keys $shapes]] {
    puts $report "wire_layer $layer [llength [dict get $shapes $layer]]"
}
close $report
utl::info FLW 963 "[llength $eco_records] spares used, [llength $rerouted] nets routed anew"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
