# buffers between the port and the tree, nearest the port first
proc root_chain {clock} {
    set chain {}
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [[$inst findITerm X] getNet]
    }
    return $chain
}

# single inverters between the root chain and the tree's first branch,
# nearest the port first
proc inverter_chain {clock} {
    set block [ord::get_db_block]
    set top [root_chain $clock]
    set net [[$block findBTerm $clock] getNet]
    if {[llength $top]} {
        set net [[[lindex $top end] findITerm X] getNet]
    }
    set chain {}
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    return $chain
}

# two neighbouring inverters of that chain taken out, their loads moved to
# the first one's input; the returned record puts them back
proc remove_pair {first second} {
    set input [[$first findITerm A] getNet]
    set middle [[$first findITerm Y] getNet]
    set output [[$second findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $second ? [continue] : $iterm}}]
    set record [list [$input getName] [$middle getName] [$output getName] \
        [$middle getNonDefaultRule] [$output getNonDefaultRule]]
    foreach inst [list $first $second] {
        lassign [$inst getLocation] x y
        lappend record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    set names {}
    foreach iterm $loads {
        lappend names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
        $iterm connect $input
    }
    lappend record $names
    odb::dbInst_destroy $first
    odb::dbInst_destroy $second
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $output
    return $record
}

proc restore_pair {record} {
    set block [ord::get_db_block]
    lassign $record input_name middle_name output_name middle_rule output_rule first second loads
    set input [$block findNet $input_name]
    set middle [odb::dbNet_create $block $middle_name]
    set output [odb::dbNet_create $block $output_name]
    foreach net [list $middle $output] rule [list $middle_rule $output_rule] {
        $net setSigType CLOCK
        if {$rule ne "NULL"} {
            $net setNonDefaultRule $rule
        }
    }
    set nets [list $input $middle $middle $output]
    foreach entry [list $first $second] {
        lassign $entry name master x y orient
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect [lindex $nets 0]
        [$inst findITerm Y] connect [lindex $nets 1]
        set nets [lrange $nets 2 end]
    }
    foreach entry $loads {
        lassign $entry name pin
        set iterm [[$block findInst $name] findITerm $pin]
        $iterm disconnect
        $iterm connect $output
    }
}
