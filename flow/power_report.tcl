set start [clock seconds]

# typical corner views
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set banks $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners typ
read_liberty -corner typ $cells/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner typ $banks/${macro}_typ_1p20V_25C.lib
}

read_db $::env(LAYOUT_DB)

# the stage's constraints name the slow library for their drivers
set file [open $::env(LAYOUT_SDC)]
set constraints [regsub -all {sg13g2_stdcell_slow_1p08V_125C} [read $file] sg13g2_stdcell_typ_1p20V_25C]
close $file
set file [open $::env(POWER_SDC) w]
puts -nonewline $file $constraints
close $file
read_sdc $::env(POWER_SDC)
set block [ord::get_db_block]

# parasitics by stage
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
switch $::env(POWER_STAGE) {
    place {
        estimate_parasitics -placement
        set parasitics estimated
    }
    cts {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set parasitics estimated
    }
    final {
        set_propagated_clock [all_clocks]
        source [file dirname [info script]]/corner_spef.tcl
        # the typical corner takes the extraction unscaled
        set ::capacitance_scale {typ 1.0}
        extract_corner_spefs $::env(POWER_SPEF)
        set parasitics extracted
    }
    default {
        error "unknown stage $::env(POWER_STAGE), expected place, cts or final"
    }
}

proc read_activity {path} {
    set table {}
    set file [open $path]
    gets $file header
    if {![regexp {^duration_ns ([0-9.]+)$} $header -> duration] || $duration <= 0} {
        error "$path has no duration line"
    }
    while {[gets $file line] >= 0} {
        if {[llength $line] != 3} {
            error "$path: line not understood: $line"
        }
        dict set table [lindex $line 0] [lrange $line 1 2]
    }
    close $file
    puts [format "activity of %d nets over %.1f us from %s" [dict size $table] [expr {$duration / 1e3}] $path]
    return [list $duration $table]
}

lassign [read_activity $::env(POWER_ACTIVITY)] duration activity

proc sta_pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# the database escapes the brackets that the simulation names plainly
proc annotate {iterm names} {
    foreach name $names {
        set name [string map {\\ {}} $name]
        if {[dict exists $::activity $name]} {
            lassign [dict get $::activity $name] density duty
            set_power_activity -pins [sta_pin $iterm] -density $density -duty $duty
            return 1
        }
    }
    return 0
}

# input ports
set ports_annotated 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [$bterm getName]
    if {![dict exists $activity $name]} {
        error "input port $name has no activity"
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
    incr ports_annotated
}

# classes
proc cell_class {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^sg13g2_(slgcp|lgcp)} $name]} {
        return gate
    }
    if {[regexp {^sg13g2_(s?df|dl[hl]r?q?_)} $name]} {
        return flop
    }
    return logic
}

# the clock tree is every buffer and inverter reached from a clock port or a
# clock gate output through buffers and inverters alone
set tree {}
set roots {}
foreach clock {clk_core clk_fabric} {
    lappend roots [[$block findBTerm $clock] getNet] $clock
}
foreach inst [$block getInsts] {
    if {[cell_class [$inst getMaster]] eq "gate"} {
        lappend roots [[$inst findITerm GCLK] getNet] [$inst getName].GCLK
    }
}
while {[llength $roots]} {
    set roots [lassign $roots net root]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} continue
        if {[dict exists $tree [$inst getName]]} continue
        dict set tree [$inst getName] $root
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend roots [$output getNet] $root
            }
        }
    }
}

# sequential outputs, macros, clock gates and the nets that keep their RTL
# names, by their names in the simulation
set count {flop 0 macro 0 gate 0}
set matched $count
foreach inst [$block getInsts] {
    set class [cell_class [$inst getMaster]]
    set name [$inst getName]
    if {[dict exists $tree $name]} {
        set class tree
    }
    dict set classes $name $class
    if {$class ni {flop macro gate}} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                annotate $iterm [list [[$iterm getNet] getName]]
            }
        }
        continue
    }
    dict incr count $class
    set register [regsub {\$.*$} $name {}]
    set hits 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        incr outputs
        set names [list $name.[[$iterm getMTerm] getName]]
        if {$class eq "flop"} {
            lappend names $register [[$iterm getNet] getName]
        }
        incr hits [annotate $iterm $names]
    }
    # in a cycle simulation the net into a register toggles as its output
    # does a cycle later, and so does the net into a macro pin as the pin
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin in {CLK A_CLK B_CLK SCE SCD RESET_B}} continue
        set names [list $name.$pin]
        if {$class eq "flop" && $pin eq "D"} {
            lappend names $register
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [cell_class [[$driver getInst] getMaster]] eq "logic"} {
                annotate $driver $names
            }
        }
    }
    if {$hits == $outputs} {
        dict incr matched $class
    }
}

# a gated branch of the tree switches with its gate output, which the timer
# would otherwise give the full clock rate
set tree_annotated 0
dict for {name root} $tree {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr tree_annotated [annotate $iterm [list $root]]
        }
    }
}

puts [format "annotated: %d input ports, %d of %d flops, %d of %d macros, %d of %d clock gates, %d of %d tree cells" \
    $ports_annotated [dict get $matched flop] [dict get $count flop] [dict get $matched macro] \
    [dict get $count macro] [dict get $matched gate] [dict get $count gate] $tree_annotated [dict size $tree]]

# the stage's own netlist, simulated on the same run, gives every net its
# activity, and it replaces the register-level and propagated figures
lassign [read_activity $::env(POWER_NETS)] net_duration nets
if {abs($net_duration - $duration) > 1e-3 * $duration} {
    error "$::env(POWER_NETS) lasts $net_duration ns, the workload $duration ns"
}
set simulated 0
set unsimulated {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [string map {\\ {}} [[$iterm getNet] getName]]
        if {![dict exists $nets $name]} {
            lappend unsimulated $name
            continue
        }
        lassign [dict get $nets $name] density duty
        set_power_activity -pins [sta_pin $iterm] -density $density -duty $duty
        incr simulated
    }
}
puts [format "netlist activity on %d cell outputs, %d without" $simulated [llength $unsimulated]]
if {[llength $unsimulated]} {
    error "no netlist activity for [llength $unsimulated] cell outputs, such as [lrange $unsimulated 0 4]"
}

# propagation takes the inputs of a gate as independent, and through adders
# and xor trees that gives nets many toggles a cycle, where a cycle
# simulation sees one at most, so a propagated density is capped at the core
# clock rate; all are read before any is set, since each set propagates anew
set cap [expr {1.0 / [get_property [get_clocks clk_core] period]}]
set capped {}
foreach inst [$block getInsts] {
    if {[dict get $classes [$inst getName]] ne "logic"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta_pin $iterm]
        lassign [get_property $pin activity] density duty origin
        if {$origin eq "propagated" && $density * 1e-9 > $cap} {
            lappend capped $pin $duty
        }
    }
}
foreach {pin duty} $capped {
    set_power_activity -pins $pin -density $cap -duty $duty
}
puts [format "capped %d propagated nets at %.3f toggles per ns" [expr {[llength $capped] / 2}] $cap]

# every flop, macro and clock gate of a unit needs its simulated activity,
# except a few that the RTL does not name, such as scan lockup latches
set missing {}
foreach class {macro gate} {
    if {[dict get $matched $class] != [dict get $count $class]} {
        lappend missing "[expr {[dict get $count $class] - [dict get $matched $class]}] ${class}s"
    }
}
if {[dict get $count flop] == 0 || [dict get $matched flop] < 0.99 * [dict get $count flop]} {
    lappend missing "[expr {[dict get $count flop] - [dict get $matched flop]}] flops"
}
if {$tree_annotated < [dict size $tree]} {
    lappend missing "[expr {[dict size $tree] - $tree_annotated}] tree cells"
}
if {[llength $missing]} {
    error "no simulated activity for [join $missing {, }]"
}

# power by unit and class
proc add {key values} {
    foreach part {internal switching leakage total} value $values {
        if {![info exists ::power($key,$part)]} {
            set ::power($key,$part) 0.0
        }
        set ::power($key,$part) [expr {$::power($key,$part) + $value}]
    }
    incr ::members($key)
}

set scene [sta::cmd_scene]
set units {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [expr {[regexp {^([^.]+)\.} $name -> prefix] ? [string map {\\ {}} $prefix] : "top"}]
    set class [dict get $classes $name]
    set values [lrange [sta::instance_power [sta::find_instance $name] $scene] 0 3]
    dict set units $unit 1
    foreach key [list "$unit $class" "$unit all" "all $class" "all all"] {
        add $key $values
    }
}
# every unit of the simulation must be found in the layout
set expected {}
dict for {name value} $activity {
    if {[regexp {^([^.]+)\.} $name -> prefix]} {
        dict set expected $prefix 1
    }
}
set absent [lmap unit [dict keys $expected] {expr {[dict exists $units $unit] ? [continue] : $unit}}]
if {[llength $absent]} {
    error "units of the simulation not in the layout: [join $absent {, }]"
}
if {$power(all\ all,total) <= 0.0} {
    error "the design draws no power"
}

# table in milliwatts
set classes_shown {flop tree gate logic macro}
puts [format "\npower of %s at %s, %s parasitics, typ_1p20V_25C, %.1f us of workload activity" \
    [file tail $::env(LAYOUT_DB)] $::env(POWER_STAGE) $parasitics [expr {$duration / 1e3}]]
puts [format "%-14s %7s %7s %7s %7s %7s %8s %7s" unit {*}$classes_shown total cells]
foreach unit [concat [lsort [dict keys $units]] all] {
    set row {}
    foreach class [concat $classes_shown all] {
        lappend row [expr {[info exists power($unit\ $class,total)] ? 1e3 * $power($unit\ $class,total) : 0.0}]
    }
    puts [format "%-14s %7.3f %7.3f %7.3f %7.3f %7.3f %8.3f %7d" $unit {*}$row $members($unit\ all)]
}
puts ""
foreach class [concat $classes_shown all] {
    if {![info exists members(all\ $class)]} {
        puts [format "%-6s no cells" $class]
        continue
    }
    puts [format "%-6s internal %7.3f switching %7.3f leakage %7.3f total %7.3f mW, %d cells" $class \
        [expr {1e3 * $power(all\ $class,internal)}] [expr {1e3 * $power(all\ $class,switching)}] \
        [expr {1e3 * $power(all\ $class,leakage)}] [expr {1e3 * $power(all\ $class,total)}] $members(all\ $class)]
}
puts [format "\ntotal %.2f mW" [expr {1e3 * $power(all\ all,total)}]]
puts "report took [expr {[clock seconds] - $start}] s"
