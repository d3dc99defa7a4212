# metal fill of a routed database: area and share of the die on each layer
# LAYOUT_DB: the database; LAYOUT_REPORT: the report written
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_um2 [expr {double([$die dx]) * [$die dy] / 1e6}]
set areas [dict create]
set counts [dict create]
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    if {![dict exists $areas $layer]} {
        dict set areas $layer 0.0
        dict set counts $layer 0
    }
    dict set areas $layer [expr {[dict get $areas $layer] + double([$rect dx]) * [$rect dy] / 1e6}]
    dict incr counts $layer
}
if {[dict size $areas] == 0} {
    puts stderr "fill_area: no fill in $::env(LAYOUT_DB)"
    exit 1
}
set out [open $::env(LAYOUT_REPORT) w]
puts $out [format "# metal fill of %s, die %.0f um2" $::env(LAYOUT_DB) $die_um2]
puts $out [format "%-10s %9s %12s %7s" layer shapes area_um2 die_pct]
foreach layer [dict keys $areas] {
    puts $out [format "%-10s %9d %12.0f %7.2f" $layer [dict get $counts $layer] [dict get $areas $layer] \
        [expr {100.0 * [dict get $areas $layer] / $die_um2}]]
}
close $out
