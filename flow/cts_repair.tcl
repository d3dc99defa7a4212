source $::env(FLOW_SOURCE)/common.tcl

# chains in the order of the clock tree's leaves
source $::env(FLOW_SOURCE)/scan_stitch.tcl
source $::env(FLOW_SOURCE)/spare_clocks.tcl

# constraints again, with port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# single inverters ahead of a tree's first branch, taken out in pairs while
# that brings the mean in at both corners and leaves the slow one above its
# target: the tree builder strung five of them from clk_core's port on the
# band-edge layout (three before), and the trim after routing cannot take a
# stage out
source $::env(FLOW_SOURCE)/clock_chain.tcl
set block [ord::get_db_block]
foreach {clock target_slow target_fast} $::env(CLOCK_TARGETS) {
    while {1} {
        set slow [mean_clock_arrival $clock slow]
        set fast [mean_clock_arrival $clock fast]
        set best ""
        set best_gain 0.0
        set count [llength [inverter_chain $clock]]
        for {set index 0} {$index + 1 < $count} {incr index} {
            set chain [inverter_chain $clock]
            set names [list [[lindex $chain $index] getName] [[lindex $chain $index+1] getName]]
            set record [remove_pair {*}[lrange $chain $index $index+1]]
            estimate_parasitics -placement
            set trial_slow [mean_clock_arrival $clock slow]
            set trial_fast [mean_clock_arrival $clock fast]
            if {$trial_slow < $slow && $trial_fast < $fast && $trial_slow >= $target_slow
                && $slow - $trial_slow > $best_gain} {
                set best $names
                set best_gain [expr {$slow - $trial_slow}]
            }
            restore_pair $record
        }
        estimate_parasitics -placement
        if {$best eq ""} break
        remove_pair [$block findInst [lindex $best 0]] [$block findInst [lindex $best 1]]
        estimate_parasitics -placement
        utl::info FLW 936 [format "%s without inverters %s and %s: mean insertion %.3f ns slow, %.3f ns fast" \
            $clock {*}$best [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
    }
}

# clk_fabric to the insertion delay of clk_core
# the tree builder balances each clock on its own, and clk_fabric, with a
# thirtieth of the sinks, comes out about 0.8 ns earlier; buffers at its root
# close the gap to within half a buffer at the slow corner
set target [mean_clock_arrival clk_core slow]
set root [[[ord::get_db_block] findBTerm clk_fabric] getNet]
set pin [[lindex [[[ord::get_db_block] findBTerm clk_fabric] getBPins] 0] getBBox]
set location [list [expr {[microns [$pin xMax]] + 20}] [expr {[microns [$pin yMin]]}]]
for {set count 0} {$count < 16} {incr count} {
    set before [mean_clock_arrival clk_fabric slow]
    if {$count && $target - $before < $step / 2} break
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$root getName] -location $location \
        -buffer_name clk_fabric_delay -net_name clk_fabric_delay
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival clk_fabric slow] - $before}]
}
utl::info FLW 930 [format "clk_fabric delayed by %d buffers: mean insertion %.3f ns against %.3f ns of clk_core" \
    $count [mean_clock_arrival clk_fabric slow] $target]

source $::env(FLOW_SOURCE)/flow_constraints.tcl

# drivers of output ports with 2 ns or more to spare keep their size through
# the repair, which sizes every cell for slack and area together and upsized
# 43 of the pass-through's output buffers on the band-edge layout, for
# 0.12 mW at the workload and no slack that any path needed
set port_drivers {}
foreach port [get_ports -filter "direction == output"] {
    set slack [get_property $port slack_max]
    if {$slack eq "INF" || $slack < 2.0} continue
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
        lappend port_drivers [get_cells -of_objects $pin]
    }
}
utl::info FLW 971 "[llength $port_drivers] output port drivers kept at their size"
set_dont_touch $port_drivers
repair_timing_helper
unset_dont_touch $port_drivers
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
