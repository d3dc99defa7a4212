source $::env(FLOW_SOURCE)/common.tcl

source $::env(FLOW_SOURCE)/corner_spef.tcl

# parasitics of the routed layout for both corners, extracted as sign-off
# extracts them
proc annotate {} {
    extract_corner_spefs $::env(RESULTS_DIR)/6_1_eco.spef
}

annotate
source $::env(FLOW_SOURCE)/flow_constraints.tcl

report_checks -path_delay max -format end -group_path_count 2
report_checks -path_delay min -format end -group_path_count 2

# repair in place
# the fillers come out so that new and resized cells find room, and only the
# nets that the repair touched are routed again; setup repair runs only on a
# miss, since it also resizes cells that meet
remove_fillers
global_route -start_incremental

# clock roots to the insertion delays of the SoC's tree
source $::env(FLOW_SOURCE)/clock_trim.tcl
if {[trim_clock_roots_extracted $::env(RESULTS_DIR)/6_1_eco.spef]} {
    annotate
    source $::env(FLOW_SOURCE)/flow_constraints.tcl
}

repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN) -verbose
if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
}

# shift mode, read over the functional constraints, which it replaces clock by
# clock and port by port; in test mode the reset pins drive every flop through
# the synchronizers' bypass, which the functional constraints never time
read_sdc $::env(SHIFT_SDC)
if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
}
source $::env(FLOW_SOURCE)/flow_constraints.tcl

# the core outputs get hold margin of their own, since the SoC clocks its
# registers at release 1.0's mean insertion, and at the slow corner the
# block's tree, trimmed for the fast corner, launches about 0.1 ns before it
# (r11-h missed the hold of soft_re_o by 0.045 ns)
set_output_delay {*}[at_mean_arrival clk_core] -min -0.1 \
    [get_ports {soft_*_o* bist_rdata_o*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(ECO_FILL_CELLS)
global_connect

annotate

# further trims once the previous one's nets are routed, since the first
# trim times new buffers on estimated wires
set means [view_means $::env(RESULTS_DIR)/6_1_eco.spef]
for {set round 0} {[trim_cost $means] > $::env(CLOCK_TRIM_TOLERANCE) && $round < $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
    remove_fillers
    global_route -start_incremental
    trim_clock_roots_extracted $::env(RESULTS_DIR)/6_1_eco.spef $means
    # the trim moves the launch and capture edges, so a path that the first
    # repair left just inside its margin can fall below it again (the BIST
    # read data at +0.004 ns on the first mended layout)
    if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_trim.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/6_trim_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/trim_antennas.log
    filler_placement $::env(ECO_FILL_CELLS)
    global_connect
    annotate
    set means [view_means $::env(RESULTS_DIR)/6_1_eco.spef]
}
# the slew and capacitance limits once more on the routed extraction, since
# routing after the trim can leave nets over them (a 430 um net of u_pilot
# driven by an a22oi_1 at 3.17 ns against 2.51 ns on the first mended
# layout); each such net gets a buffer of its own, because a full
# repair_design here also buffered nets ahead of reset pins and broke their
# recovery by 0.5 ns. The routing of one round can push other nets over, so
# rounds go on until none is left. Slews are held to 1.8 ns, 72% of the slow
# library's limit of 2.507 ns, because metal fill adds to the load of such
# nets; a net at 2.18 ns from an a22oi_1 cost the BIST read data
# 0.035 ns with the fill taken as grounded metal
set ::limits_inserted 0
proc limit_rounds {} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    for {set round 0} {$round < 4} {incr round} {
        annotate
        source $::env(FLOW_SOURCE)/flow_constraints.tcl
        set_max_transition 1.8 [current_design]
        set report $::env(REPORTS_DIR)/6_limits_$round.rpt
        report_check_types -max_slew -max_capacitance -violators > $report
        set source [open $report]
        set limit_nets {}
        foreach line [split [read $source] "\n"] {
            if {[regexp {^(\S+)\s+-?[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
                set pins [get_pins -quiet $name]
                if {[llength $pins]} {
                    lappend limit_nets [get_full_name [get_nets -of_objects $pins]]
                }
            }
        }
        close $source
        set limit_nets [lsort -unique $limit_nets]
        utl::info FLW 950 "round $round: [llength $limit_nets] nets over a slew or capacitance limit after routing"
        if {![llength $limit_nets]} break
        remove_fillers
        global_route -start_incremental
        foreach name $limit_nets {
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
                utl::error FLW 951 "no driving cell found for $name over its limit"
            }
            # halfway between the driver and the middle of its loads, so that a
            # long net is split rather than driven harder from its far end (an
            # output port 2 mm from its driver on the band-edge layout)
            set driver [[$net getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            set sum_x 0.0
            set sum_y 0.0
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $driver} continue
                lassign [[$iterm getInst] getLocation] load_x load_y
                set sum_x [expr {$sum_x + $load_x}]
                set sum_y [expr {$sum_y + $load_y}]
                incr loads
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                set sum_x [expr {$sum_x + [$box xMin]}]
                set sum_y [expr {$sum_y + [$box yMin]}]
                incr loads
            }
            if {$loads} {
                set x [expr {($x + $sum_x / $loads) / 2}]
                set y [expr {($y + $sum_y / $loads) / 2}]
            }
            insert_buffer -buffer_cell sg13g2_buf_4 -net $name \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name limits_buf_$::limits_inserted -net_name limits_net_$::limits_inserted
            incr ::limits_inserted
        }
        detailed_placement
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_limits.rpt
        detailed_route -output_drc $::env(REPORTS_DIR)/6_limits_drc.rpt -droute_end_iter 64 -verbose 1
        check_antennas -report_file $::env(REPORTS_DIR)/limits_antennas.log
        filler_placement $::env(ECO_FILL_CELLS)
        global_connect
    }
    if {$round == 4} {
        utl::error FLW 952 "nets still over a slew or capacitance limit after four rounds, see $report"
    }
}
limit_rounds

# setup once more after the limit rounds, whose routing moves late paths
# (u_pilot's accumulator paths ended at -0.129 ns on the band-edge layout),
# then the limits again on what this repair routed. The repair prices 1% of
# the period at 10% of area here, since the core has a third of its cell
# area free and at the default the band-edge layout's repair took back its
# steps at -0.109 ns
annotate
source $::env(FLOW_SOURCE)/flow_constraints.tcl
if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    remove_fillers
    global_route -start_incremental
    set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/6_final_repair_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/final_repair_antennas.log
    filler_placement $::env(ECO_FILL_CELLS)
    global_connect
    limit_rounds
}
source $::env(FLOW_SOURCE)/flow_constraints.tcl

# metal fill toward the kit's density rules, on Metal1 to TopMetal1 only,
# since TopMetal2 belongs to the SoC's grid
density_fill -rules $::env(METAL_FILL_RULES)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
