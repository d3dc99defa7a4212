# clock roots trimmed to the insertion delays that the SoC tree is built to
# each clock's mean register arrival is brought to its slow and fast target
# by buffers at the clock port, by taking out buffers an earlier trim put
# there, or by sizing the first buffers of the tree; every move is timed and
# the best one kept, until both corners are within the tolerance
source [file dirname [info script]]/clock_chain.tcl

set ::trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# the inverters of the tree drive its long trunk wires, so the trim keeps
# them at the fourth size or above
set ::trim_inverter_sizes {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# one size up and one down, since a jump of several sizes can swing the
# mean by more than 0.1 ns, which the small weight of the corner error in
# trim_error would let through
proc trim_sizes_of {master} {
    set sizes [expr {[string match sg13g2_inv_* $master] ? $::trim_inverter_sizes : $::trim_sizes}]
    set index [lsearch $sizes $master]
    if {$index < 0} {
        return {}
    }
    lrange $sizes [expr {max($index - 1, 0)}] [expr {$index + 1}]
}

# the moves shift the two corners in ratios of slow to fast delay from below
# 1 to above 3, while a buffer at the port shifts them in the tree's own
# ratio, which differs from that of the targets. The error is therefore split
# along the port buffer's ratio: what no port buffer can take out counts in
# full, and the larger corner error counts a fiftieth, so that a move which
# trades one corner against the other is kept although it leaves both
# further off for the buffers that follow it
proc trim_error {clock slow fast} {
    set late_slow [expr {[mean_clock_arrival $clock slow] - $slow}]
    set late_fast [expr {[mean_clock_arrival $clock fast] - $fast}]
    set tolerance $::env(CLOCK_TRIM_TOLERANCE)
    if {$::trim_phase eq "direct"} {
        return [list [expr {max(abs($late_fast), abs($late_slow), $tolerance) + 0.05 * (abs($late_fast) + abs($late_slow))}] \
            $late_slow $late_fast]
    }
    set ratio $::trim_ratio
    set rest [expr {abs($late_slow - $ratio * $late_fast) / ($ratio + 1)}]

    # port buffers only add delay, so lateness along their ratio counts in
    # full, and the moves that take delay out (trim buffers, larger sizes)
    # are judged by it
    set along [expr {($ratio * $late_slow + $late_fast) / ($ratio * $ratio + 1)}]
    set stuck $along
    if {$along < 0} {
        # an early clock takes port buffers, each about one step along, so
        # only what whole buffers leave over counts
        set over [expr {fmod(-$along, $::trim_step)}]
        set stuck [expr {min($over, $::trim_step - $over)}]
    }
    list [expr {max($rest, $tolerance) + $stuck + 0.02 * max(abs($late_slow), abs($late_fast), $tolerance)}] \
        $late_slow $late_fast
}

# the root chain and the buffers of the first branch levels below it, whose
# sizes move the mean in steps of a fraction of a buffer
proc tree_top {clock levels} {
    set top [root_chain $clock]
    set block [ord::get_db_block]
    # a tree whose root is an inverter has no root chain, and starts at the
    # port's own net
    set nets [list [[$block findBTerm $clock] getNet]]
    if {[llength $top]} {
        set nets [list [[[lindex $top end] findITerm X] getNet]]
    }
    # a chain of single inverters counts as no level, and a level that would
    # take the list past CLOCK_TRIM_CELLS is left out, so that the sizes also
    # reach branches that move the mean by a few picoseconds
    set branching 0
    while {$branching < $levels && [llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    lappend next $load
                }
            }
        }
        if {[llength $top] + [llength $next] > $::env(CLOCK_TRIM_CELLS)} break
        lappend top {*}$next
        if {[llength $next] > 1} {
            incr branching
        }
        set nets {}
        foreach inst $next {
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            lappend nets [$output getNet]
        }
    }
    return $top
}

proc trim_buffers {clock} {
    lmap inst [root_chain $clock] {
        expr {[string match "${clock}_trim*" [$inst getName]] || [string match "${clock}_delay*" [$inst getName]] ? $inst : [continue]}
    }
}

# the buffer that the port drives, since insert_buffer may add to its name
proc port_buffer {clock} {
    lindex [root_chain $clock] 0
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

    # ratio of a buffer at the port
    set ::trim_phase split
    set before [list [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$block findBTerm $clock] getNet] getName] \
        -location $location -buffer_name ${clock}_probe -net_name ${clock}_probe
    eval $update
    set ::trim_step [expr {[mean_clock_arrival $clock fast] - [lindex $before 1]}]
    set ::trim_ratio [expr {([mean_clock_arrival $clock slow] - [lindex $before 0]) / $::trim_step}]
    unbuffer [port_buffer $clock]
    eval $update
    utl::info FLW 934 [format "%s port buffer shifts the slow corner %.2f times the fast one" $clock $::trim_ratio]

    # the split error first, then the corner errors themselves, which single
    # moves of a few picoseconds can still bring in where the split error
    # sees no gain (clk_fabric stopped 10 ps early at the slow corner on the
    # band-edge layout)
    set moves 0
    foreach ::trim_phase {split direct} {
        lassign [trim_error $clock $slow $fast] cost late_slow late_fast
        while {$moves < 48} {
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

            # other sizes for the buffers near the root; the smallest buffer
            # only in the root chain, whose buffers drive one buffer each, since
            # a tree buffer of that size drives its branch with a slow edge
            set chain [root_chain $clock]
            foreach inst [tree_top $clock $::env(CLOCK_TRIM_LEVELS)] {
                set size [[$inst getMaster] getName]
                foreach other [trim_sizes_of $size] {
                    if {$other eq $size} continue
                    if {$other eq "sg13g2_buf_1" && [lsearch $chain $inst] < 0} continue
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
            utl::info FLW 935 "$clock trim move: $best"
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
    }
    utl::info FLW 931 [format "%s root trimmed in %d moves: mean insertion %.3f ns slow, %.3f ns fast, against %.3f and %.3f" \
        $clock $moves [expr {$slow + $late_slow}] [expr {$fast + $late_fast}] $slow $fast]
    if {max(abs($late_slow), abs($late_fast)) > $tolerance} {
        utl::warn FLW 932 [format "%s stays %+.3f ns slow and %+.3f ns fast from its insertion target" \
            $clock $late_slow $late_fast]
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

# on a routed layout each round measures the means as the views do, in a
# session a corner on the extraction, and then times buffer moves on
# placement estimates, shifted by the error that the measurement showed
proc view_means {spef} {
    set base [file rootname $spef]
    set source [open $::env(CONSTRAINTS_SDC)]
    set text [read $source]
    close $source
    regsub -all -line {^set_case_analysis .*$} $text {} text
    if {![regsub -line {^(set_driving_cell .*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]} {
        error "no driving cell line in $::env(CONSTRAINTS_SDC)"
    }
    set target [open $base.means.sdc w]
    puts -nonewline $target $text
    close $target
    write_db $base.means.odb
    set means {}
    foreach corner {slow fast} {
        set log $base.means_$corner.log
        exec env MEANS_CORNER=$corner MEANS_DB=$base.means.odb MEANS_SPEF=${base}_$corner.spef \
            MEANS_SDC=$base.means.sdc [info nameofexecutable] -threads 1 -exit \
            $::env(FLOW_SOURCE)/clock_means.tcl > $log 2>@1
        set file [open $log]
        foreach {line clock mean} [regexp -all -inline -line {^insertion \w+ (\w+) mean ([0-9.]+)$} [read $file]] {
            dict set means $clock $corner $mean
        }
        close $file
    }
    file delete $base.means.odb
    foreach {clock slow fast} $::env(CLOCK_TARGETS) {
        if {![dict exists $means $clock slow] || ![dict exists $means $clock fast]} {
            error "no mean insertion delay of $clock, see $base.means_slow.log and $base.means_fast.log"
        }
    }
    return $means
}

# a round is needed while a mean is off its target at either corner
proc trim_cost {means} {
    set cost 0.0
    foreach {clock slow fast} $::env(CLOCK_TARGETS) {
        set measured_slow [dict get $means $clock slow]
        set measured_fast [dict get $means $clock fast]
        utl::info FLW 933 [format "%s mean insertion %.3f ns slow, %.3f ns fast, against %.3f and %.3f" \
            $clock $measured_slow $measured_fast $slow $fast]
        set cost [expr {max($cost, abs($measured_fast - $fast), abs($measured_slow - $slow))}]
    }
    return $cost
}

# one round on a routed layout, whose extraction the spef holds: the means
# are measured as the views measure them, and the moves are timed in this
# session on the same extraction, whose wires stay valid for a new size; a
# buffer put in or taken out leaves its nets without parasitics until the
# router has been, so the result is measured again after routing
proc trim_clock_roots_extracted {spef {means {}}} {
    if {![dict size $means]} {
        set means [view_means $spef]
    }
    if {[trim_cost $means] <= $::env(CLOCK_TRIM_TOLERANCE)} {
        return 0
    }
    set saved $::env(CLOCK_TARGETS)
    set targets {}
    foreach {clock slow fast} $saved {
        # a clock already on its targets is left as it is
        if {max(abs([dict get $means $clock slow] - $slow), abs([dict get $means $clock fast] - $fast))
            <= $::env(CLOCK_TRIM_TOLERANCE)} {
            continue
        }
        lappend targets $clock \
            [expr {$slow - [dict get $means $clock slow] + [mean_clock_arrival $clock slow]}] \
            [expr {$fast - [dict get $means $clock fast] + [mean_clock_arrival $clock fast]}]
    }
    set ::env(CLOCK_TARGETS) $targets
    trim_clock_roots {}
    set ::env(CLOCK_TARGETS) $saved
    return 1
}
