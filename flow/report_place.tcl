set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_{1P_512x64,2P_512x32,1P_256x64}_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# slow corner, ideal clocks, derates and uncertainties from the constraints
with_output_to_variable ends {
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4
}
set groups {}
foreach line [split $ends "\n"] {
    if {[regexp {group (.+)$} $line -> group]} {
        dict set groups $group {worst {} total 0.0 failing 0}
        continue
    }
    if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} continue
    dict with groups $group {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
}
puts "group wns_ns tns_ns failing_endpoints"
dict for {group figures} $groups {
    puts [format "%s %s %.3f %d" $group [dict get $figures worst] [dict get $figures total] [dict get $figures failing]]
}
report_worst_slack -min -digits 3

report_checks -path_delay max -group_path_count 3 -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 1 -digits 3
report_design_area
