# usage: gatesyn tools/unit_timing.tcl TOP PERIOD FILE...
set top [lindex $argv 0]
set period [lindex $argv 1]
set files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob -nocomplain $kit/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
    read_liberty $lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_slang -top $top {*}$files
link_design $top
foreach port [get_ports -quiet {clk clk_core}] {
    create_clock -name [get_name $port] -period $period $port
}
set_thread_count 4
synthesize -goal speed
report_checks -path_count 3 -digits 3
stat
