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

# a second trim once the first one's nets are routed
if {[trim_cost [view_means $::env(RESULTS_DIR)/6_1_eco.spef]] > $::env(CLOCK_TRIM_TOLERANCE)} {
    remove_fillers
    global_route -start_incremental
    trim_clock_roots_extracted $::env(RESULTS_DIR)/6_1_eco.spef
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_trim.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/6_trim_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/trim_antennas.log
    filler_placement $::env(ECO_FILL_CELLS)
    global_connect
    annotate
    trim_cost [view_means $::env(RESULTS_DIR)/6_1_eco.spef]
}
# metal fill toward the kit's density rules, on Metal1 to TopMetal1 only,
# since TopMetal2 belongs to the SoC's grid
density_fill -rules $::env(METAL_FILL_RULES)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
