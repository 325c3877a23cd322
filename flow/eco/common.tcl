# shared by the stages of the bank's ECO

# The pins of every signal net, with the place of each cell, so that a later
# stage finds the nets whose wires no longer fit.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set here {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend here "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
        }
        foreach bterm [$net getBTerms] { lappend here [$bterm getName] }
        dict set pins [$net getName] [lsort $here]
    }
    return $pins
}

proc write_net_pins {path} {
    set file [open $path w]
    dict for {name pins} [net_pins] { puts $file [list $name $pins] }
    close $file
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    return $lines
}

proc released_nets {} {
    set released {}
    foreach line [read_lines $::env(FLOW_BUILD)/released_nets.txt] { dict set released [lindex $line 0] [lindex $line 1] }
    return $released
}

# nets that are new or whose pins changed since the pins given
proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
    }
    return $changed
}

proc released_cells {} {
    set names {}
    foreach name [read_lines $::env(FLOW_BUILD)/released_cells.txt] { dict set names $name 1 }
    return $names
}

# Released cells and the clock nets are kept from repair, which may then
# only add cells, and no cell into the clock tree. The objects marked are
# returned, to be freed again before the database is written.
proc hold_released {} {
    set block [ord::get_db_block]
    set released [released_cells]
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && ![$inst isDoNotTouch]} { lappend held $inst }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} { lappend held $net }
    }
    foreach object $held { $object setDoNotTouch 1 }
    return $held
}

proc free_released {held} {
    foreach object $held { $object setDoNotTouch 0 }
}

# Legal places for the new cells alone, spread first if asked. Every
# released cell is locked meanwhile, and placed again after it.
proc legalize_new_cells {{spread 0}} {
    set released [released_cells]
    set locked {}
    set new_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $released [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr new_cells
        }
    }
    if {$new_cells} {
        if {$spread} { global_placement -incremental -density $::env(ECO_DENSITY) -keep_resize_below_overflow 0 }
        detailed_placement
    }
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# wires of the nets whose pins changed, taken off for the router
proc clear_changed_wires {before} {
    set block [ord::get_db_block]
    set cleared 0
    foreach name [changed_nets $before] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# The released fillers go back wherever no new cell stands, and new
# fillers close the gaps that are left, so that the fill changes only
# under the new cells.
proc restore_fill {} {
    set block [ord::get_db_block]
    set released [released_cells]
    set taken {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach line [read_lines $::env(FLOW_BUILD)/released_fill.txt] {
        lassign $line name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setSourceType DIST
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    filler_placement -prefix FILLER_ECO_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    puts "fill: $restored released fillers back in place"
}

# the name of an instance or net as the released database writes it
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc is_register {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# The chain pin that follows a scan flop, which is the SI pin of the next
# flop or the scan output, past the buffers that repair put on the chain.
proc chain_successor {inst} {
    set found {}
    set pending [list [[$inst findITerm QN] getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} { lappend pending [$output getNet] }
                }
            }
        }
    }
    if {[llength $found] != 1} { error "chain_successor: [$inst getName] is followed by [llength $found] chain pins" }
    return [lindex $found 0]
}
