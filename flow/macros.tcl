source $::env(FLOW_SOURCE)/common.tcl

set core [[ord::get_db_block] getCoreArea]
set left [microns [$core xMin]]
set bottom [microns [$core yMin]]
set right [microns [$core xMax]]
set top [microns [$core yMax]]
set channel $::env(MACRO_CHANNEL)
set site_width [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]

proc put {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# packet buffer rows, pins facing the middle band
# the pitch is the real bank width plus one channel, rounded up to the site
# grid, so PB1 and PB2 sit at 824.64 and 1649.28 rather than 824 and 1648
set x $left
foreach north {0 1 2} south {3 4 5} {
    set bank_north [bank u_pbuf.u_bank$north]
    set bank_south [bank u_pbuf.u_bank$south]
    put $bank_north $x [expr {$top - [master_height $bank_north]}] R0
    put $bank_south $x $bottom MX
    set x [expr {ceil(($x - $left + [master_width $bank_north] + $channel) / $site_width) * $site_width + $left}]
}

# east bay, north to south: CH0, band U, FD0, band F, FD1, band L, CH1
set ch0 [bank u_chmem.u_bank0]
set ch1 [bank u_chmem.u_bank1]
put $ch0 [expr {$right - [master_width $ch0]}] [expr {$top - [master_height $ch0]}] R0
put $ch1 [expr {$right - [master_width $ch1]}] $bottom MX

set middle [expr {($top + $bottom) / 2}]
set half_band [expr {$::env(MACRO_BAND_F) / 2.0}]
set fd0 [bank u_fdmem.u_bank0]
set fd1 [bank u_fdmem.u_bank1]
put $fd0 [expr {$right - [master_width $fd0]}] [expr {$middle + $half_band}] R0
put $fd1 [expr {$right - [master_width $fd1]}] [expr {$middle - $half_band - [master_height $fd1]}] MX
