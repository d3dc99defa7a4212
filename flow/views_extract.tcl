# extraction as sign-off runs it, once for both corners; each corner's
# session then reads its own scaled copy
set_thread_count 1
read_db $::env(VIEWS_DB)
source [file dirname [info script]]/corner_spef.tcl
set ::capacitance_scale {}
extract_corner_spefs $::env(VIEWS_SPEF)
