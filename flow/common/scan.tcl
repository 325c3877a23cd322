# mux-D scan by database edits

proc scan_net_of_port {name} {
    # the net behind an input port, past its port buffer if it has one
    set block [ord::get_db_block]
    set net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] getName] in [port_buffer_masters] && [llength [$inst getITerms]] == 4} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

proc port_buffer_masters {} {
    lmap cell [get_lib_cells BUFx*] { get_name $cell }
}

# Every flop of the map is replaced by its scan twin under the same name,
# so that the checks that pair registers with the RTL still find it. The
# scan enable goes to every SE pin; SI stays open until the stitch.
proc scan_swap {twins enable_port {exclude {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_net_of_port $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} continue
        set name [$inst getName]
        if {$exclude ne "" && [regexp $exclude $name]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
        dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
        [$twin findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} { lappend found $inst }
    }
    return $found
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A column of flops in strips of the given height, north to south or
# south to north, each strip swept across and the next one back.
proc snake_order {insts strip south_first} {
    set keyed {}
    foreach inst $insts {
        lassign [center_of $inst] x y
        set band [expr {int($y / $strip)}]
        if {!$south_first} { set band [expr {-$band}] }
        lappend keyed [list $band $x $inst]
    }
    set ordered {}
    set direction 1
    set last_band {}
    foreach band [lsort -unique -integer [lmap item $keyed { lindex $item 0 }]] {
        set row [lsearch -all -inline -index 0 -integer $keyed $band]
        set row [lsort -integer -index 1 [expr {$direction > 0 ? "-increasing" : "-decreasing"}] $row]
        lappend ordered {*}[lmap item $row { lindex $item 2 }]
        set direction [expr {-$direction}]
    }
    return $ordered
}

# Chains by place: the flops are cut by x into as many columns as chains,
# and each chain runs down the west half of its column and up the east
# half, so that it starts and ends at the north edge, where the ports are.
proc scan_stitch {in_ports out_ports strip} {
    set flops [scan_flops]
    set chains [llength $in_ports]
    if {![llength $flops]} { error "scan_stitch: no scan flops" }
    set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [center_of $inst] 0] $inst }]]
    set per_chain [expr {([llength $by_x] + $chains - 1) / $chains}]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set column [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set half [expr {[llength $column] / 2}]
        set west [lmap item [lrange $column 0 [expr {$half - 1}]] { lindex $item 1 }]
        set east [lmap item [lrange $column $half end] { lindex $item 1 }]
        set order [concat [snake_order $west $strip 0] [snake_order $east $strip 1]]

        set net [scan_net_of_port [lindex $in_ports $chain]]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
        }
        scan_drive_port [lindex $out_ports $chain] $net
        lappend lengths [llength $order]
    }
    return $lengths
}

# The RTL ties the scan outputs low, and synthesis drives each from a
# tie cell, often through a port buffer; the chain's last net takes over.
proc scan_drive_port {name net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $name] getNet]
    set driver {}
    foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { error "scan_drive_port: $name has no driver" }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $inputs] == 1} {
        set tie [[lindex $inputs 0] getNet]
        [lindex $inputs 0] disconnect
        [lindex $inputs 0] connect $net
        scan_drop_unloaded_tie $tie
    } elseif {[llength $inputs] == 0} {
        odb::dbInst_destroy $inst
        [$block findBTerm $name] connect $net
        odb::dbNet_destroy $port_net
    } else {
        error "scan_drive_port: $name is driven by [[$inst getMaster] getName]"
    }
}

proc scan_drop_unloaded_tie {net} {
    if {$net eq "NULL"} return
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
