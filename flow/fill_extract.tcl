# extraction of a routed layout, as the flow runs it, without its metal fill
# (FILL_TIMING_VARIANT no_fill) or with it (fill)
# the corners only name the copies of the extraction, timing comes later
define_corners slow fast
read_db $::env(LAYOUT_DB)
source [file dirname [info script]]/corner_spef.tcl
set variant $::env(FILL_TIMING_VARIANT)

# fill as grounded metal
# the extractor skips fill shapes, so each one is drawn again as a wire of VSS,
# which it counts as ground; floating fill couples less than this
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] == 0} {
    utl::error FLW 950 "no metal fill in $::env(LAYOUT_DB)"
}
if {$variant eq "fill"} {
    set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
    foreach fill $fills {
        set rect [$fill getRect]
        odb::dbSBox_create $ground [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    }
    puts "[llength $fills] fill shapes drawn as VSS wires"
} elseif {$variant ne "no_fill"} {
    utl::error FLW 951 "FILL_TIMING_VARIANT is $variant, not fill or no_fill"
}

extract_corner_spefs $::env(FILL_TIMING_DIR)/$variant.spef
