# the flow's own technology LEF, whose via rules the DEF names
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_{1P_512x64,2P_512x32,1P_256x64}_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# display controls need the GUI, so the straps and supply pins are taken
# out of this copy to keep them from hiding the cells
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}
save_image -width 2000 $::env(LAYOUT_PNG)
