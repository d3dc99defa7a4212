source $::env(FLOW_SOURCE)/common.tcl

set core [[ord::get_db_block] getCoreArea]
set left [microns [$core xMin]]
set bottom [microns [$core yMin]]
set right [microns [$core xMax]]
set top [microns [$core yMax]]
set middle [expr {($top + $bottom) / 2}]
set site_width [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]

proc put {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# packet buffer rows, pins facing the middle band
set x $left
foreach north {0 1 2} south {3 4 5} {
    set bank_north [bank u_pbuf.u_bank$north]
    set bank_south [bank u_pbuf.u_bank$south]
    put $bank_north $x [expr {$top - [master_height $bank_north]}] R0
    put $bank_south $x $bottom MX
    set x [expr {ceil(($x - $left + [master_width $bank_north] + $::env(BUFFER_CHANNEL)) / $site_width) * $site_width + $left}]
}

# east bay: FD0 over band F, FD1 under it, both a gap short of the east edge
# the transform engine does not fit into band F, and the wires between its
# parts pass the ends of FD0; against the core edge or the channel pair, each
# end left them one gcell column half covered by a bank, which global routing
# overflowed
set half_band [expr {$::env(MACRO_BAND_F) / 2.0}]
set fd0 [bank u_fdmem.u_bank0]
set fd1 [bank u_fdmem.u_bank1]
set bay_left [expr {$right - $::env(MACRO_GAP_F) - [master_width $fd0]}]
put $fd0 $bay_left [expr {$middle + $half_band}] R0
put $fd1 $bay_left [expr {$middle - $half_band - [master_height $fd1]}] MX

# channel banks as a pair a gap west of band F, their pins facing the chain head in band C
set half_band [expr {$::env(MACRO_BAND_C) / 2.0}]
set ch0 [bank u_chmem.u_bank0]
set ch1 [bank u_chmem.u_bank1]
set pair_right [expr {$bay_left - $::env(MACRO_GAP_F)}]
set pair_left [expr {floor(($pair_right - [master_width $ch0] - $left) / $site_width) * $site_width + $left}]
put $ch0 $pair_left [expr {$middle + $half_band}] R0
put $ch1 $pair_left [expr {$middle - $half_band - [master_height $ch1]}] MX
