# usage: gatesyn tools/size_split.tcl OUT_DIR STAGES FILE...
# synthesizes the top with each unit kept apart, for the per-unit cell split
lassign $argv out_dir stages
set files [lrange $argv 2 end]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top frangipani_drx -parameter ICI_STAGES=$stages {*}$files
set_keep_hierarchy {drx_sync drx_pbuf drx_resamp drx_fft drx_pilot drx_ici drx_out drx_seq drx_fdmem drx_chmem drx_regs drx_pt drx_bist}
read_sdc -read_dir /opt/signoff constraints/func.sdc
synthesize
stat > $out_dir/stat.txt
report_results > $out_dir/results.txt
