source $::env(FLOW_SOURCE)/common.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# the outline follows the netlist until the RTL is frozen
if {[env_var_exists_and_non_empty FLOORPLAN_CELL_AREA]} {
    set cell_area $::env(FLOORPLAN_CELL_AREA)
}

set utilization $::env(FLOORPLAN_UTILIZATION)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $::env(FLOORPLAN_ASPECT))}]
set height [expr {$width * $::env(FLOORPLAN_ASPECT)}]

# snap to the site width and the row height
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# the margin is rounded to whole sites and rows so the core starts on both grids
set margin_x [expr {ceil($::env(FLOORPLAN_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(FLOORPLAN_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
