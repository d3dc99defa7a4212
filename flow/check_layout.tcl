read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
puts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] dbu $dbu"

# macros and supply pins
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        puts "macro [$inst getName] [$master getName] [$inst getPlacementStatus] [$inst getOrient]\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
        incr cells
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            puts "supply_unconnected [$inst getName] [[$iterm getMTerm] getName]"
        }
    }
    if {![$inst isPlaced]} {
        puts "unplaced [$inst getName]"
    }
}
puts "cells $cells"

# signal nets without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "unrouted [$net getName]"
        incr unrouted
    }
}
puts "unrouted_nets $unrouted"
puts "design_is_routed [design_is_routed -verbose]"
