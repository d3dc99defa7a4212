source $::env(FLOW_SOURCE)/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en_i] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne ""} {
        lappend flops $inst
    }
}

# swap each flop for its scan twin under the same name
# SCD follows D until the chains are stitched, so the flop loads the same
# value whatever scan_en_i does
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $pins D]
}

utl::info FLW 902 "[llength $flops] flops swapped for scan flops"
