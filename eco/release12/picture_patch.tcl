# the metal-only patch of the release 1.2 layout: only its new nets and the
# cells they join are kept, with the macros, in the box they span
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_{1P_512x64,2P_512x32,1P_256x64}_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set x0 ""
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {![string match eco_* [$net getName]]} {
        odb::dbWire_destroy $wire
        continue
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
        if {![info exists y0] || [$box yMin] < $y0} { set y0 [$box yMin] }
        if {![info exists x1] || [$box xMax] > $x1} { set x1 [$box xMax] }
        if {![info exists y1] || [$box yMax] > $y1} { set y1 [$box yMax] }
    }
}
if {$x0 eq ""} {
    utl::error FLW 970 "no patch nets (eco_*) in $::env(LAYOUT_DEF)"
}
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
set kept {}
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} {
        foreach iterm [$net getITerms] {
            dict set kept [[$iterm getInst] getName] 1
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} {
        catch {odb::dbInst_destroy $inst}
    }
}
set micron [$block getDbUnitsPerMicron]
save_image -area [list [expr {$x0 / $micron - 20}] [expr {$y0 / $micron - 20}] [expr {$x1 / $micron + 20}] [expr {$y1 / $micron + 20}]] \
    -width 2000 $::env(LAYOUT_PNG)
