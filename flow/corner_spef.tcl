# sign-off scales the extracted capacitance by corner, so each corner reads a
# copy of the extraction with its own capacitance unit
set ::capacitance_scale {slow 1.12 fast 0.88}

proc read_corner_spefs {spef} {
    dict for {corner scale} $::capacitance_scale {
        set copy "[file rootname $spef]_$corner.spef"
        exec sed -e "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $spef > $copy
        read_spef -corner $corner $copy
    }
}

# extraction as sign-off runs it
# the router's database carries the via resistance of the platform's wire
# estimate, a tenth of the technology LEF's, and the router's own extractor
# reads about 4% more capacitance than OpenROAD's, so the layout goes through
# a DEF into a fresh openroad session that takes both from the LEF and the
# kit's rules, on one thread as sign-off does
set ::extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc extract_corner_spefs {spef} {
    set base [file rootname $spef]
    set block [ord::get_db_block]
    set lefs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
        $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
    foreach master [lsort -unique [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
    }]] {
        lappend lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
    }

    write_def $base.extract.def
    set script [open $base.extract.tcl w]
    puts $script "foreach lef {$lefs} { read_lef \$lef }"
    puts $script "read_def $base.extract.def"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $::extraction_rules"
    puts $script "write_spef $spef"
    close $script

    file delete -force $spef
    exec openroad -no_splash -no_init -threads 1 -exit $base.extract.tcl > $base.extract.log 2>@1
    set log [open $base.extract.log]
    set text [read $log]
    close $log
    if {![file exists $spef] || ![regexp {RCX-0443\] (\d+) nets finished} $text -> nets]} {
        error "extraction of [$block getName] left no SPEF, see $base.extract.log"
    }
    file delete $base.extract.def
    puts "extracted $nets nets into $spef"
    read_corner_spefs $spef
}
