# usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE...
lassign $argv top out_dir sdc
set files [lrange $argv 3 end]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# the technology LEF gives real wire loads instead of the library's wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# clock gate cells only where the RTL instantiates them, and what the platform bars
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers stay one for one with the RTL, so sign-off's register checks and
# the equivalence check can pair them, and no register holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# optimized across module borders, but every cell keeps its module's path in
# its name, so layout scripts and reports can find a unit's cells
set_keep_hierarchy -all -across

read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
stat > $out_dir/stat.txt
report_checks -path_count 20 -digits 3 > $out_dir/paths.txt
report_estimate -path_count 10 > $out_dir/estimate.txt
