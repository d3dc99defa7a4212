source $::env(FLOW_SOURCE)/common.tcl

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_bottom [microns [[$block getCoreArea] yMin]]

proc is_flop {inst} {
    string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# flops whose data input a net reaches, through buffers and inverters
proc flops_fed_by {net {depth 3}} {
    set found {}
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            lappend found {*}[flops_fed_by [output_of $inst] [expr {$depth - 1}]]
        }
    }
    return $found
}

# macros a net reaches, through buffers and inverters, and whether anything else does
proc loads_of {net {depth 3}} {
    set macros {}
    set other 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict set macros $inst 1
        } elseif {[is_repeater $inst] && $depth > 0} {
            lassign [loads_of [output_of $inst] [expr {$depth - 1}]] more more_other
            set macros [dict merge $macros $more]
            incr other $more_other
        } else {
            incr other
        }
    }
    if {[$net getBTermCount] > 0} {
        incr other
    }
    list $macros $other
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [master_width $inst] * [master_height $inst]}]
    }
    return $area
}

# the side of a bank that its signal pins are on, whatever its orientation
proc pin_side {bank} {
    set count 0
    set x 0.0
    set y 0.0
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set shape [$iterm getBBox]
        set x [expr {$x + ([$shape xMin] + [$shape xMax]) / 2.0}]
        set y [expr {$y + ([$shape yMin] + [$shape yMax]) / 2.0}]
        incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set bbox [$bank getBBox]
    set distances [list \
        south [expr {$y - [$bbox yMin]}] north [expr {[$bbox yMax] - $y}] \
        west [expr {$x - [$bbox xMin]}] east [expr {[$bbox xMax] - $x}]]
    lindex [lsort -real -stride 2 -index 1 $distances] 0
}

proc strip {name insts x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    # other cells may share the strip, because repair buffers join no group and
    # an exclusive strip pushed them, and the paths through them, far away
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

# bank registers
# the banks' read data arrive 6.4 to 6.9 ns after the clock at the slow corner,
# so the registers that take them, and the request registers that feed only
# one bank, are kept in a strip just past the halo on the bank's pin edge
foreach path {u_pbuf.u_bank0 u_pbuf.u_bank1 u_pbuf.u_bank2 u_pbuf.u_bank3 u_pbuf.u_bank4 u_pbuf.u_bank5
              u_fdmem.u_bank0 u_fdmem.u_bank1 u_chmem.u_bank0 u_chmem.u_bank1} {
    set bank [bank $path]
    set members {}
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            foreach flop [flops_fed_by $net] {
                dict set members $flop 1
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            set driver [$net getFirstOutput]
            while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
                set driver [[input_of [$driver getInst]] getFirstOutput]
            }
            if {$driver eq "NULL" || ![is_flop [$driver getInst]]} continue
            lassign [loads_of [output_of [$driver getInst]]] macros other
            if {[dict size $macros] == 1 && $other == 0} {
                dict set members [$driver getInst] 1
            }
        }
    }
    set members [dict keys $members]
    if {![llength $members]} continue

    set bbox [$bank getBBox]
    set left [microns [$bbox xMin]]
    set right [microns [$bbox xMax]]
    set low [microns [$bbox yMin]]
    set high [microns [$bbox yMax]]
    set area [expr {[cell_area $members] / $::env(BANK_STRIP_FILL)}]
    set side [pin_side $bank]
    switch $side {
        south {
            set rows [expr {int(ceil($area / ($right - $left) / $row_height))}]
            set edge [expr {floor(($low - $halo - $core_bottom) / $row_height)}]
            strip $path $members $left [expr {$core_bottom + ($edge - $rows) * $row_height}] \
                $right [expr {$core_bottom + $edge * $row_height}]
        }
        north {
            set rows [expr {int(ceil($area / ($right - $left) / $row_height))}]
            set edge [expr {ceil(($high + $halo - $core_bottom) / $row_height)}]
            strip $path $members $left [expr {$core_bottom + $edge * $row_height}] \
                $right [expr {$core_bottom + ($edge + $rows) * $row_height}]
        }
        east {
            set width [expr {ceil($area / ($high - $low) / $site_width) * $site_width}]
            strip $path $members [expr {$right + $halo}] $low [expr {$right + $halo + $width}] $high
        }
        west {
            set width [expr {ceil($area / ($high - $low) / $site_width) * $site_width}]
            strip $path $members [expr {$left - $halo - $width}] $low [expr {$left - $halo}] $high
        }
    }
    if {$side in {south north}} {
        utl::info FLW 908 [format "%s: %d registers kept in %d rows on its %s side" $path [llength $members] $rows $side]
    } else {
        utl::info FLW 908 [format "%s: %d registers kept in %.1f um on its %s side" $path [llength $members] $width $side]
    }
}

