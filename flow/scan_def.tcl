source [file dirname [info script]]/common.tcl

# scan cells of one chain, traced from its output port back to its input port
# through buffers, delay cells and inverters that repair may have put between them
proc trace_chain {block chain} {
    set net [[$block findBTerm "scan_out_o\[$chain\]"] getNet]
    set cells {}
    for {set step 0} {$step < 100000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[plain_name $bterm] eq "scan_in_i\[$chain\]"} {
                return [lreverse $cells]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 920 "chain $chain stops at net [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdfrbp* $master]} {
            lappend cells [list [$inst getName] SCD Q]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[string match sg13g2_dllrq* $master]} {
            lappend cells [list [$inst getName] D Q]
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate\w*|inv|antennanp)_?\d*$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            utl::error FLW 921 "chain $chain passes through [$inst getName] ($master)"
        }
    }
    utl::error FLW 922 "chain $chain does not end"
}

# the database keeps no scan chains of its own, so they are traced and
# written into the DEF after NETS, once they are stitched
proc write_scan_chains {def} {
    set block [ord::get_db_block]
    set chains 0
    while {[$block findBTerm "scan_out_o\[$chains\]"] ne "NULL"} {
        incr chains
    }
    set driver [[[$block findBTerm {scan_out_o[0]}] getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
        return
    }
    set text "SCANCHAINS $chains ;\n"
    for {set chain 0} {$chain < $chains} {incr chain} {
        set cells [trace_chain $block $chain]
        append text "    - chain_$chain\n"
        # OpenROAD's DEF reader stops on a chain without a partition
        append text "      + PARTITION chain_$chain\n"
        append text "      + START PIN scan_in_i\[$chain\]\n"
        append text "      + ORDERED\n"
        foreach cell $cells {
            lassign $cell name in out
            append text "        $name ( IN $in ) ( OUT $out )\n"
        }
        append text "      + STOP PIN scan_out_o\[$chain\] ;\n"
        utl::info FLW 923 "chain $chain: [llength $cells] cells"
    }
    append text "END SCANCHAINS\n"

    set file [open $def]
    set lines [split [read $file] "\n"]
    close $file
    set first [lsearch -exact $lines "SCANCHAINS $chains ;"]
    if {$first >= 0} {
        set lines [lreplace $lines $first [lsearch -exact $lines "END SCANCHAINS"]]
    }
    set at [lsearch -exact $lines "END NETS"]
    if {$at < 0} {
        utl::error FLW 924 "$def has no NETS section"
    }
    set file [open $def w]
    puts -nonewline $file [join [lrange $lines 0 $at] "\n"]
    puts $file ""
    puts -nonewline $file $text
    puts -nonewline $file [join [lrange $lines [expr {$at + 1}] end] "\n"]
    close $file
}
