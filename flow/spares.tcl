# spare cells for fixes in metal only
# about one cell in a hundred, spread over the core in proportion to the
# logic around each spot, so that a fix finds spares near the cells it
# touches; their inputs are tied low, and all but the flops are dont_touch,
# since a dont_touch flop stops the tree builder; the flops' clock pins are
# joined to the built tree by flow/spare_clocks.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set tile [expr {round($::env(SPARE_TILE) * [[$db getTech] getDbUnitsPerMicron])}]
set mix {
    sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_nor2_2 sg13g2_inv_2
    sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_nor2_2 sg13g2_inv_2
    sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_nor2_2 sg13g2_inv_2
    sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_inv_2 sg13g2_sdfrbpq_1
}

# logic cells by tile
set logic 0
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $inst
    incr logic
}
set total [expr {round($logic * $::env(SPARE_FRACTION))}]

# spares of each tile, at evenly chosen cells of its logic
set count 0
set ties 0
set owed 0.0
set tie_net ""
set tie_loads 0
set kept {}
set tie_nets {}
foreach key [lsort [dict keys $tiles]] {
    set cells [dict get $tiles $key]
    set owed [expr {$owed + double($total) * [llength $cells] / $logic}]
    set here [expr {int($owed)}]
    set owed [expr {$owed - $here}]
    for {set index 0} {$index < $here} {incr index} {
        set near [lindex $cells [expr {($index * [llength $cells]) / $here}]]
        lassign [$near getLocation] x y
        set master [$db findMaster [lindex $mix [expr {$count % [llength $mix]}]]]
        set spare [odb::dbInst_create $block $master "spare_$count"]
        $spare setLocation $x $y
        $spare setPlacementStatus PLACED

        # tie cells, one to every eight inputs, beside their first spare
        foreach term [$master getMTerms] {
            if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} continue
            set iterm [$spare findITerm [$term getName]]
            if {$tie_net eq "" || $tie_loads == 8} {
                set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_tie_$ties"]
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                lappend kept $tie
                set tie_net [odb::dbNet_create $block "spare_tie_net_$ties"]
                lappend tie_nets $tie_net
                [$tie findITerm L_LO] connect $tie_net
                incr ties
                set tie_loads 0
            }
            $iterm connect $tie_net
            incr tie_loads
        }
        if {![string match sg13g2_sdfrbp* [$master getName]]} {
            lappend kept $spare
        }
        incr count
    }
}
foreach inst $kept {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
global_connect
utl::info FLW 940 "$count spare cells and $ties tie cells for $logic logic cells"
