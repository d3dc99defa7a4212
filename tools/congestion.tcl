# usage: LAYOUT_DB=... LAYOUT_CONGESTION=... laypnr -exit tools/congestion.tcl
read_db $::env(LAYOUT_DB)
check_routability -report_file $::env(LAYOUT_CONGESTION)
