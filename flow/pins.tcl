source $::env(FLOW_SOURCE)/common.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set core [$block getCoreArea]
set ::core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

proc box {inst} {
    set bbox [$inst getBBox]
    list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]
}

# longest stretch of an edge that no macro within a halo of it shadows, or the
# first one from the south or west end, less a clearance at each end
proc free_span {edge clearance {pick longest}} {
    lassign $::core_box left bottom right top
    set halo $::env(MACRO_HALO)
    if {$edge in {west east}} {
        set shadows [list [list -1e9 $bottom] [list $top 1e9]]
    } else {
        set shadows [list [list -1e9 $left] [list $right 1e9]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [box $inst] x1 y1 x2 y2
        switch $edge {
            west  { if {$x1 - $left < $halo}   { lappend shadows [list $y1 $y2] } }
            east  { if {$right - $x2 < $halo}  { lappend shadows [list $y1 $y2] } }
            north { if {$top - $y2 < $halo}    { lappend shadows [list $x1 $x2] } }
            south { if {$y1 - $bottom < $halo} { lappend shadows [list $x1 $x2] } }
        }
    }
    set best {0 0}
    set reach -1e9
    foreach shadow [lsort -real -index 0 $shadows] {
        lassign $shadow from to
        set low [expr {$reach + $clearance}]
        set high [expr {$from - $clearance}]
        if {$high - $low > [lindex $best 1] - [lindex $best 0]} {
            set best [list $low $high]
            if {$pick eq "first"} {
                return $best
            }
        }
        set reach [expr {max($reach, $to)}]
    }
    return $best
}

# interface, edge, span, layers, ports in order
# the soft symbols leave south of FD1, beside the canceller, which the output
# stage follows; from band F their wires ran up the east edge past FD1, where
# global routing overflowed
set interfaces [list \
    west west [free_span west $::env(MACRO_HALO)] {Metal3} \
        {pt_data_i* pt_valid_i pt_credit_o clk_core clk_fabric rst_core_n rst_fabric_n smp_valid_i smp_re_i* smp_im_i*} \
    east east [free_span east $::env(MACRO_HALO)] {Metal3} \
        {pt_data_o* pt_valid_o pt_credit_i} \
    soft east [free_span east $::env(MACRO_HALO) first] {Metal3} \
        {soft_valid_o soft_ready_i soft_last_o soft_exp_o* soft_re_o* soft_im_o*} \
    north north [free_span north 4] {Metal2 Metal4} \
        {axi_aw* axi_w* axi_b* axi_ar* axi_r* irq_o} \
    south south [free_span south 4] {Metal2 Metal4} \
        {scan_en_i test_mode_i scan_in_i* scan_out_o* bist_*} \
]

# ports by interface, each exactly once
proc ports_matching {patterns taken} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [plain_name $bterm]
            if {[string match $pattern $name] && ![dict exists $taken $name]} {
                lappend group [list [bit_order $name] $bterm]
                dict set taken $name 1
            }
        }
        foreach entry [lsort -index 0 -dictionary $group] {
            lappend found [lindex $entry 1]
        }
    }
    return [list $found $taken]
}

proc bit_order {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        return [format "%s %06d" $base $bit]
    }
    return $name
}

set taken {}
set plan {}
foreach {name edge span layers patterns} $interfaces {
    lassign [ports_matching $patterns $taken] ports taken
    dict set plan $name [list $edge $span $layers $ports]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $taken [plain_name $bterm]]} {
        utl::error FLW 903 "port [plain_name $bterm] belongs to no interface"
    }
}

# spread each edge's ports evenly over its span, alternating between its layers
# and snapped to the tracks that run across the edge
set track 0.48
set row_track 0.42
dict for {name entry} $plan {
    lassign $entry edge span layers ports
    lassign $span low high
    set count [llength $ports]
    set pitch [expr {($high - $low) / $count}]
    set least [expr {$track * 2 / [llength $layers]}]
    if {$pitch < $least} {
        utl::error FLW 904 [format "%d ports on the %s edge need %.2f um, the span holds %.2f um" $count $edge [expr {$count * $least}] [expr {$high - $low}]]
    }
    set index 0
    foreach bterm $ports {
        set along [expr {$low + ($index + 0.5) * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list $die_left [expr {round($along / $row_track) * $row_track}]] }
            east  { set location [list $die_right [expr {round($along / $row_track) * $row_track}]] }
            north { set location [list [expr {round($along / $track) * $track}] $die_top] }
            south { set location [list [expr {round($along / $track) * $track}] $die_bottom] }
        }
        place_pin -pin_name [plain_name $bterm] -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    utl::info FLW 905 [format "%s ports, %s edge: %d on %s, pitch %.2f um" $name $edge $count [join $layers { and }] $pitch]
}

# check each port against its edge and layer
set misplaced 0
dict for {name entry} $plan {
    lassign $entry edge span layers ports
    lassign $span low high
    foreach bterm $ports {
        set pin [lindex [$bterm getBPins] 0]
        set shape [lindex [$pin getBoxes] 0]
        set layer [[$shape getTechLayer] getName]
        set x [expr {([microns [$shape xMin]] + [microns [$shape xMax]]) / 2}]
        set y [expr {([microns [$shape yMin]] + [microns [$shape yMax]]) / 2}]
        switch $edge {
            west  { set ok [expr {$x < $die_left + 1 && $y > $low && $y < $high}] }
            east  { set ok [expr {$x > $die_right - 1 && $y > $low && $y < $high}] }
            north { set ok [expr {$y > $die_top - 1 && $x > $low && $x < $high}] }
            south { set ok [expr {$y < $die_bottom + 1 && $x > $low && $x < $high}] }
        }
        if {!$ok || $layer ni $layers} {
            utl::warn FLW 906 "port [plain_name $bterm] is at $x $y on $layer, outside its $edge span"
            incr misplaced
        }
    }
}
if {$misplaced} {
    utl::error FLW 907 "$misplaced ports off their edge or layer"
}
