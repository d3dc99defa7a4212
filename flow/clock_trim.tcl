# clock roots trimmed to the insertion delays that the SoC tree is built to
# each clock's mean register arrival is brought to its slow and fast target
# by buffers at the clock port, by taking out buffers an earlier trim put
# there, or by sizing the first buffers of the tree; every move is timed and
# the best one kept, until both corners are within the tolerance
set ::trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc trim_error {clock slow fast} {
    set late_slow [expr {[mean_clock_arrival $clock slow] - $slow}]
    set late_fast [expr {[mean_clock_arrival $clock fast] - $fast}]
    list [expr {max(abs($late_slow), abs($late_fast))}] $late_slow $late_fast
}

# buffers between the port and the tree, nearest the port first
proc root_chain {clock} {
    set chain {}
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [[$inst findITerm X] getNet]
    }
    return $chain
}

proc trim_buffers {clock} {
    lmap inst [root_chain $clock] {
        expr {[string match "${clock}_trim*" [$inst getName]] || [string match "${clock}_delay*" [$inst getName]] ? $inst : [continue]}
    }
}

# the buffer that the port drives, since insert_buffer may add to its name
proc port_buffer {clock} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    [lindex [$net getITerms] 0] getInst
}

proc unbuffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc trim_clock {clock slow fast tolerance update} {
    set block [ord::get_db_block]
    set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set location [list [expr {[microns [$pin xMax]] + 20}] [microns [$pin yMin]]]
    eval $update
    lassign [trim_error $clock $slow $fast] cost late_slow late_fast
    set moves 0
    while {$cost > $tolerance && $moves < 24} {
        set best ""
        set best_cost $cost

        # another buffer at the port
        if {$late_slow < 0 || $late_fast < 0} {
            foreach size $::trim_sizes {
                set name ${clock}_trim_$::trim_count
                insert_buffer -buffer_cell $size -net [[[$block findBTerm $clock] getNet] getName] \
                    -location $location -buffer_name $name -net_name $name
                eval $update
                set trial [lindex [trim_error $clock $slow $fast] 0]
                if {$trial < $best_cost} {
                    set best [list insert $size]
                    set best_cost $trial
                }
                unbuffer [port_buffer $clock]
            }
        }

        # one trim buffer fewer
        set trims [trim_buffers $clock]
        if {[llength $trims] && ($late_slow > 0 || $late_fast > 0)} {
            set first [lindex $trims 0]
            set size [[$first getMaster] getName]
            set name [$first getName]
            unbuffer $first
            eval $update
            set trial [lindex [trim_error $clock $slow $fast] 0]
            if {$trial < $best_cost} {
                set best [list remove]
                set best_cost $trial
            }
            insert_buffer -buffer_cell $size -net [[[$block findBTerm $clock] getNet] getName] \
                -location $location -buffer_name $name -net_name $name
        }

        # other sizes for the buffers ahead of the tree's first branch
        foreach inst [root_chain $clock] {
            set size [[$inst getMaster] getName]
            foreach other $::trim_sizes {
                if {$other eq $size} continue
                $inst swapMaster [[ord::get_db] findMaster $other]
                eval $update
                set trial [lindex [trim_error $clock $slow $fast] 0]
                if {$trial < $best_cost} {
                    set best [list size [$inst getName] $other]
                    set best_cost $trial
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $size]
        }

        if {$best eq ""} break
        switch [lindex $best 0] {
            insert {
                set name ${clock}_trim_$::trim_count
                incr ::trim_count
                insert_buffer -buffer_cell [lindex $best 1] -net [[[$block findBTerm $clock] getNet] getName] \
                    -location $location -buffer_name $name -net_name $name
            }
            remove { unbuffer [lindex [trim_buffers $clock] 0] }
            size { [$block findInst [lindex $best 1]] swapMaster [[ord::get_db] findMaster [lindex $best 2]] }
        }
        eval $update
        lassign [trim_error $clock $slow $fast] cost late_slow late_fast
        incr moves
    }
    utl::info FLW 931 [format "%s root trimmed in %d moves: mean insertion %.3f ns slow, %.3f ns fast, against %.3f and %.3f" \
        $clock $moves [expr {$slow + $late_slow}] [expr {$fast + $late_fast}] $slow $fast]
    if {$cost > $tolerance} {
        utl::warn FLW 932 [format "%s stays %.3f ns from its insertion target" $clock $cost]
    }
}

proc trim_clock_roots {update} {
    if {![info exists ::trim_count]} {
        set ::trim_count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp {_trim_(\d+)$} [$inst getName] -> number]} {
                set ::trim_count [expr {max($::trim_count, $number + 1)}]
            }
        }
    }
    foreach {clock slow fast} $::env(CLOCK_TARGETS) {
        trim_clock $clock $slow $fast $::env(CLOCK_TRIM_TOLERANCE) $update
    }
}

# on a routed layout the moves are timed on placement estimates, which read
# the tree's insertion up to 0.1 ns off the extraction at the fast corner, so
# each target is moved by the gap that the extraction shows first
proc trim_clock_roots_extracted {annotate} {
    set targets {}
    foreach {clock slow fast} $::env(CLOCK_TARGETS) {
        dict set extracted $clock [list [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
    }
    estimate_parasitics -placement
    foreach {clock slow fast} $::env(CLOCK_TARGETS) {
        lassign [dict get $extracted $clock] extracted_slow extracted_fast
        lappend targets $clock \
            [expr {$slow - $extracted_slow + [mean_clock_arrival $clock slow]}] \
            [expr {$fast - $extracted_fast + [mean_clock_arrival $clock fast]}]
    }
    set saved $::env(CLOCK_TARGETS)
    set ::env(CLOCK_TARGETS) $targets
    trim_clock_roots {estimate_parasitics -placement}
    set ::env(CLOCK_TARGETS) $saved

    eval $annotate
    foreach {clock slow fast} $::env(CLOCK_TARGETS) {
        utl::info FLW 933 [format "%s extracted mean insertion %.3f ns slow, %.3f ns fast, against %.3f and %.3f" \
            $clock [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast] $slow $fast]
    }
}
