source $::env(FLOW_SOURCE)/common.tcl

set ::block [ord::get_db_block]
set ::db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_inst {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set dbu [[$::db getTech] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[plain_name $inst]_$pin"]
        $iterm connect $net
    }
    return $net
}

# clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [plain_name $bterm]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    utl::error FLW 910 "no clock port behind [plain_name $inst]"
}

# serpentine through bands of the given height, upward or downward
proc serpentine {points band upward} {
    if {![llength $points]} {
        return {}
    }
    set low [tcl::mathfunc::min {*}[lmap point $points {lindex $point 2}]]
    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set row [expr {int(($y - $low) / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    set order [lmap entry $keyed {lindex $entry 2}]
    if {!$upward} {
        set order [lreverse $order]
    }
    return $order
}

# nearest neighbour walk from a start point, for a group spread over the die
proc walk {points x y} {
    set order {}
    while {[llength $points]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach point $points {
            lassign $point inst px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $points $best] inst x y
        lappend order $inst
        set points [lreplace $points $best $best]
    }
    return $order
}

# a stripe goes up its west half and down its east half, so both ends of a
# chain lie on the south edge beside the scan ports
proc stripe_order {points} {
    set points [lsort -real -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lrange $points 0 [expr {$half - 1}]]
    set east [lrange $points $half end]
    set ys [lmap point $points {lindex $point 2}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set band [expr {max(5.0, $height * 10.0 / max(1, $half))}]
    concat [serpentine $west $band 1] [serpentine $east $band 0]
}

# leaf order
# once the trees are built, each chain keeps its flops and takes them leaf by
# leaf in the order of the tree, so that two flops in a row share a leaf or a
# branch near it; stitched by location alone, one step in eighteen went from
# one clock gate's subtree to another's, and hold repair buffered the skew
# between them
# the leaves are ranked with the southern branches first and again with the
# northern ones first, so that a chain still goes up the west half of its
# flops and down the east half and ends beside its ports
proc rank_leaves {net direction} {
    set ::rank($direction,[$net getName]) [incr ::ranked($direction)]
    set branches {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|clkbuf|inv|clkinv|slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend branches [list {*}[$inst getLocation] [$out getNet]]
            }
        }
    }
    set sense [expr {$direction eq "up" ? "-increasing" : "-decreasing"}]
    foreach branch [lsort -integer $sense -index 1 [lsort -integer -index 0 $branches]] {
        rank_leaves [lindex $branch 2] $direction
    }
}

proc leaf_of {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm GATE_N]
    }
    return [[$pin getNet] getName]
}

# flops grouped by leaf, the groups west of the middle in the upward order of
# the tree and the others in the downward order, nearest first within a group;
# the flop given as last keeps its place at the end of the segment
proc leaf_order {flops x y last} {
    set groups {}
    foreach flop $flops {
        if {$flop ne $last} {
            dict lappend groups [leaf_of $flop] [list $flop {*}[center $flop]]
        }
    }
    set keyed {}
    dict for {leaf points} $groups {
        if {![info exists ::rank(up,$leaf)]} {
            utl::error FLW 915 "[plain_name [lindex $points 0 0]] hangs on $leaf, which no clock port reaches"
        }
        set centre [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        lappend keyed [list $leaf $centre]
    }
    set keyed [lsort -real -index 1 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set west [lsort -command {apply {{a b} {expr {$::rank(up,$a) - $::rank(up,$b)}}}} \
        [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]]
    set east [lsort -command {apply {{a b} {expr {$::rank(down,$a) - $::rank(down,$b)}}}} \
        [lmap entry [lrange $keyed $half end] {lindex $entry 0}]]
    set order {}
    foreach leaf [concat $west $east] {
        set walked [walk [dict get $groups $leaf] $x $y]
        lappend order {*}$walked
        lassign [center [lindex $walked end]] x y
    }
    if {$last ne ""} {
        lappend order $last
    }
    return $order
}

proc leaf_changes {flops} {
    set changes 0
    foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
        incr changes [expr {[leaf_of $first] ne [leaf_of $second]}]
    }
    return $changes
}

# repeaters that placement repair put ahead of a scan input and that now
# drive nothing
proc prune {name} {
    set net [$::block findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate\w*|inv)_} [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::pruned
        set net $input
    }
}

proc chain_segment {flops net} {
    foreach flop $flops {
        set pin [$flop findITerm SCD]
        lappend ::loose [[$pin getNet] getName]
        $pin disconnect
        $pin connect $net
        set net [output_net $flop Q]
    }
    return $net
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    lappend ::loose [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
}

if {[$::block findInst scan_in_buffer_0] ne "NULL"} {
    source $::env(FLOW_SOURCE)/scan_def.tcl
    foreach port {clk_core clk_fabric} {
        foreach direction {up down} {
            rank_leaves [[$::block findBTerm $port] getNet] $direction
        }
    }
    set ::loose {}
    set ::pruned 0
    set before 0
    set after 0
    for {set chain 0} {[$::block findBTerm "scan_out_o\[$chain\]"] ne "NULL"} {incr chain} {
        set segments {{}}
        set latch ""
        foreach cell [trace_chain $::block $chain] {
            set inst [$::block findInst [lindex $cell 0]]
            if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
                set latch $inst
                lappend segments {}
            } else {
                lset segments end [concat [lindex $segments end] [list $inst]]
            }
        }
        set input [$::block findInst scan_in_buffer_$chain]
        lassign [center $input] x y
        set net [[$input findITerm X] getNet]
        set index 0
        foreach flops $segments {
            # the lockup latch stands beside the last clk_fabric flop
            set last [expr {$latch ne "" && $index == 0 ? [lindex $flops end] : ""}]
            set order [leaf_order $flops $x $y $last]
            incr before [leaf_changes $flops]
            incr after [leaf_changes $order]
            set net [chain_segment $order $net]
            if {$latch ne "" && $index == 0} {
                join_pin $latch D $net
                set net [[$latch findITerm Q] getNet]
                lassign [center $latch] x y
            }
            incr index
        }
        join_pin [$::block findInst scan_out_buffer_$chain] A $net
    }
    foreach name [lsort -unique $::loose] {
        prune $name
    }
    utl::info FLW 916 "chains put in leaf order: $after changes of leaf, $before before, $::pruned repeaters removed"
    return
}

# scan flops by clock
# both stages of each reset synchronizer stay out of the chains, so no chain
# passes through a flop that samples a reset pin as data
set chains $::env(SCAN_CHAINS)
set core_flops {}
set fabric_flops {}
set excluded 0
foreach inst [$::block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    if {[string match {u_rst_core.*} [plain_name $inst]] || [string match {u_rst_fabric.*} [plain_name $inst]]} {
        incr excluded
        continue
    }
    lassign [center $inst] x y
    switch [clock_root $inst] {
        clk_core { lappend core_flops [list $inst $x $y] }
        clk_fabric { lappend fabric_flops [list $inst $x $y] }
        default { utl::error FLW 911 "[plain_name $inst] is clocked from neither clock port" }
    }
}

# chain lengths
# the fabric flops open chain 0, which then goes on in clk_core behind a lockup latch
set total [expr {[llength $core_flops] + [llength $fabric_flops]}]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}
if {[llength $fabric_flops] >= [lindex $lengths 0]} {
    utl::error FLW 912 "[llength $fabric_flops] clk_fabric flops do not fit into one chain"
}

# chain order
set core_flops [lsort -real -index 1 $core_flops]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == 0} {
        set count [expr {$count - [llength $fabric_flops]}]
    }
    lappend orders [stripe_order [lrange $core_flops $start [expr {$start + $count - 1}]]]
    incr start $count
}
set port [$::block findBTerm {scan_in_i[0]}]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set fabric_order [walk $fabric_flops [microns [$pin_box xMin]] [microns [$pin_box yMin]]]

# port buffers
# placement buffered the ports before the chains existed, so the scan ports
# get theirs here, a few sites and rows inside the core from their pins
proc port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
    list [microns $x] [microns $y]
}

proc scan_input {chain} {
    set bterm [$::block findBTerm "scan_in_i\[$chain\]"]
    set net [$bterm getNet]
    lassign [port_location $bterm] x y
    set buffer [new_inst sg13g2_buf_2 scan_in_buffer_$chain $x $y]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $::block scan_in_$chain]
    [$buffer findITerm X] connect $out
    return $out
}

proc scan_output {chain net} {
    set bterm [$::block findBTerm "scan_out_o\[$chain\]"]
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
            utl::error FLW 913 "scan_out_o\[$chain\] is driven by [plain_name $inst]"
        }
        odb::dbInst_destroy $inst
    }
    lassign [port_location $bterm] x y
    set buffer [new_inst sg13g2_buf_2 scan_out_buffer_$chain $x $y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
}

proc chain_into {flop net} {
    set scan_in [$flop findITerm SCD]
    $scan_in disconnect
    $scan_in connect $net
}

# stitch
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [scan_input $chain]
    if {$chain == 0 && [llength $fabric_order]} {
        foreach flop $fabric_order {
            chain_into $flop $net
            set net [output_net $flop Q]
        }
        # the latch holds the last clk_fabric bit through the high phase of
        # its clock, so the first clk_core flop cannot take it early
        set last [lindex $fabric_order end]
        lassign [center $last] x y
        set latch [new_inst sg13g2_dllrq_1 scan_lockup_0 $x $y]
        set tie [new_inst sg13g2_tiehi scan_lockup_tie_0 $x $y]
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        set tie_net [odb::dbNet_create $::block scan_lockup_reset_0]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        set net [odb::dbNet_create $::block scan_lockup_q_0]
        [$latch findITerm Q] connect $net
    }
    foreach flop [lindex $orders $chain] {
        chain_into $flop $net
        set net [output_net $flop Q]
    }
    scan_output $chain $net
}

global_connect
utl::info FLW 914 [format "%d chains of %s flops, %d clk_fabric flops behind scan_lockup_0, %d synchronizer flops left out" \
    $chains [join [lsort -unique -integer $lengths] " or "] [llength $fabric_flops] $excluded]
