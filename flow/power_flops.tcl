# each flop of the stage with its internal power at the workload activity and
# the duty and density of its D, Q and CLK pins, after the power report;
# PROBE_OUT: the table written
source flow/power_report.tcl
set out [open $::env(PROBE_OUT) w]
puts $out "instance\tcell\tinternal_w\td_duty\tq_duty\tq_density\tck_density"
proc act {inst pin} {
    set p [get_pins -quiet "[get_full_name $inst]/$pin"]
    if {$p eq ""} { return {- -} }
    lassign [get_property $p activity] density duty origin
    return [list $duty $density]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $classes $name] ne "flop"} continue
    set sinst [sta::find_instance $name]
    set values [sta::instance_power $sinst $scene]
    lassign [act $sinst D] dduty ddens
    lassign [act $sinst Q] qduty qdens
    lassign [act $sinst CLK] cduty cdens
    if {$cdens eq "-"} {
        # the scan lockup latches open on GATE_N
        lassign [act $sinst GATE_N] cduty cdens
    }
    puts $out "$name\t[[$inst getMaster] getName]\t[lindex $values 0]\t$dduty\t$qduty\t$qdens\t$cdens"
}
close $out
