source [file dirname [info script]]/scan_def.tcl

read_db $::env(LAYOUT_DB)
# the final DEF is written by the flow after it drops routing obstructions,
# so only the chains are added to it
if {![info exists ::env(LAYOUT_CHAINS_ONLY)]} {
    write_def $::env(LAYOUT_DEF)
}
write_scan_chains $::env(LAYOUT_DEF)
