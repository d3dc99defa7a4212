# unit anchors
# each listed unit is shifted so that the mean of its cells lies at its
# anchor, and global placement runs again from there; the anchors are the
# unit centres of the band-edge layout r32-h, whose arrangement routed, and
# the placement from the centre alone put the chain head against the
# transform banks on the four-tap netlist, where global routing overflowed
set anchors $::env(PLACE_ANCHORS)
if {[llength $anchors]} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    foreach {unit x y} $anchors {
        set members {}
        set sum_x 0.0
        set sum_y 0.0
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set name [string map {\\ {}} [$inst getName]]
            if {![string equal -length [string length $unit.] $unit. $name]} continue
            lassign [$inst getLocation] inst_x inst_y
            lappend members $inst
            set sum_x [expr {$sum_x + $inst_x}]
            set sum_y [expr {$sum_y + $inst_y}]
        }
        if {![llength $members]} {
            utl::error FLW 973 "no cells of $unit to anchor"
        }
        set shift_x [expr {round($x * $dbu - $sum_x / [llength $members])}]
        set shift_y [expr {round($y * $dbu - $sum_y / [llength $members])}]
        foreach inst $members {
            lassign [$inst getLocation] inst_x inst_y
            set new_x [expr {min(max($inst_x + $shift_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
            set new_y [expr {min(max($inst_y + $shift_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
            $inst setLocation $new_x $new_y
        }
        utl::info FLW 974 [format "%s: %d cells shifted by (%.1f, %.1f) um to their anchor" \
            $unit [llength $members] [expr {$shift_x / double($dbu)}] [expr {$shift_y / double($dbu)}]]
    }
    global_placement -incremental -density [place_density_with_lb_addon] -routability_driven -timing_driven
}
