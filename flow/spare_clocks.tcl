# spare flops on the clk_core tree
# each joins the nearest leaf net of the built tree that has room under the
# fanout limit, and moves beside the leaf buffer; hung on the port before
# the tree, the 42 flops across the die made the builder balance to them and
# raised the tree by 0.5 ns, and left in place on a far leaf, with or without
# a buffer of their own, they slowed the clock slew to over 330 ps
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_core [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]

    # only leaves that clock registers, since a leaf ahead of a clock gate
    # arrives up to 0.4 ns early and would set the views' earliest register
    set loads 0
    set registers 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
            set registers 0
        }
    }
    if {$registers} {
        lappend leaves [list $net {*}[$inst getLocation] $loads]
    }
}
if {![llength $leaves]} {
    utl::error FLW 941 "no leaf of the clk_core tree"
}

set room 0
foreach leaf $leaves {
    incr room [expr {max(0, 8 - [lindex $leaf 3])}]
}
utl::info FLW 944 "[llength $leaves] register leaves of the clk_core tree, room for $room flops"

set joined 0
set waiting {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set best -1
    set best_distance 1e18
    set index 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y loads
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$loads < 8 && $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} {
        lappend waiting $inst
        continue
    }
    # the flop moves beside its leaf, so that the leaf's own sinks keep
    # their slew; a spare's exact place matters less than the tree's
    set leaf_driver [[lindex $leaves $best 0] getFirstOutput]
    lassign [[$leaf_driver getInst] getLocation] leaf_x leaf_y
    $inst setLocation $leaf_x [expr {$leaf_y + 3780}]
    $pin connect [lindex $leaves $best 0]
    lset leaves $best 3 [expr {[lindex $leaves $best 3] + 1}]
    incr joined
}
utl::info FLW 943 "$joined spare flops joined to leaves of the clk_core tree"

# spares that find every register leaf full get leaves of their own, eight
# at most to a buffer like the nearest register leaf's, on that leaf's
# parent net where it has room, so that they arrive with the registers
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set added 0
while {[llength $waiting]} {
    lassign [[lindex $waiting 0] getLocation] x y
    set best {}
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y loads
        set driver [[$net getFirstOutput] getInst]
        set parent [[$driver findITerm A] getNet]
        if {$parent eq "NULL"} continue
        set parent_loads 0
        foreach iterm [$parent getITerms] {
            if {[$iterm isInputSignal]} {
                incr parent_loads
            }
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$parent_loads < 8 && $distance < $best_distance} {
            set best [list $driver $parent]
            set best_distance $distance
        }
    }
    if {![llength $best]} {
        utl::error FLW 942 "no parent of a clk_core register leaf has room for a spare leaf"
    }
    lassign $best driver parent
    lassign [$driver getLocation] leaf_x leaf_y
    set group [lrange $waiting 0 7]
    set waiting [lrange $waiting 8 end]
    set pins {}
    foreach inst $group {
        $inst setLocation $leaf_x [expr {$leaf_y + 3780}]
        [$inst findITerm CLK] connect $parent
        lappend pins [get_pins [$inst getName]/CLK]
    }
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pins \
        -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y + 3780) / $dbu}]] \
        -buffer_name clkbuf_spare_$added -net_name clknet_spare_$added
    incr joined [llength $group]
    incr added
}
if {$added} {
    utl::info FLW 945 "$added leaf buffers added for spare flops, $joined spare flops on the clk_core tree"
}
