# Scan chains of the top, stitched by place on a ring that leaves the
# scan ports in the middle of the south edge, runs west along the south
# strip, north through the west strip, east along the spine past every
# bank's scan pins, south through the east strip and back west to the
# ports. Positions are taken in bands of 2 um along the ring, each band
# swept across and the next one back.

proc ring_setup {} {
    global ring
    set die [[ord::get_db_block] getDieArea]
    lassign [spine_box] spine_west spine_south spine_east spine_north
    set ring(west) [dbu $spine_west]
    set ring(east) [dbu $spine_east]
    set ring(bank_south) [[[lindex [banks] 0] getBBox] yMin]
    set ring(die_east) [$die xMax]
    set ring(die_north) [$die yMax]
    set ring(middle) [expr {([$die xMin] + [$die xMax]) / 2}]
    set ring(band) [dbu 2.0]
}

proc ring_key {x y} {
    global ring
    set west $ring(west)
    set east $ring(east)
    set bank_south $ring(bank_south)
    set middle $ring(middle)
    set rise [expr {$ring(die_north) - $bank_south}]
    set span [expr {$east - $west}]
    if {$y < $bank_south} {
        if {$x < $middle} {
            set position [expr {$middle - $x}]
        } else {
            set position [expr {$middle + 2 * $rise + $span + $ring(die_east) - $x}]
        }
        set across $y
    } elseif {$x < $west} {
        set position [expr {$middle + $y - $bank_south}]
        set across $x
    } elseif {$x > $east} {
        set position [expr {$middle + $rise + $span + $ring(die_north) - $y}]
        set across $x
    } else {
        set position [expr {$middle + $rise + $x - $west}]
        set across $y
    }
    set band [expr {$position / $ring(band)}]
    list $band [expr {$band % 2 ? -$across : $across}]
}

proc ring_sort {units} {
    lsort -command {apply {{a b} {
        foreach i {0 1} {
            set difference [expr {[lindex $a 0 $i] - [lindex $b 0 $i]}]
            if {$difference} { return [expr {$difference < 0 ? -1 : 1}] }
        }
        return 0
    }}} $units
}

# A synchronizer's two stages stay together, first stage first, so that
# no chain ends on a first stage and a first stage feeds its second alone.
proc chain_units {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
        dict set flops [string map {\\ {}} [$inst getName]] $inst
    }
    set units {}
    dict for {name inst} $flops {
        if {[regexp {^(.*sync)\.stage\[1\]} $name]} continue
        set members [list $inst]
        if {[regexp {^(.*sync)\.stage\[0\]} $name -> prefix]} {
            set second [dict keys $flops "$prefix.stage\\\[1\\\]*"]
            if {[llength $second] != 1} { error "chain_units: $name has no second stage" }
            lappend members [dict get $flops [lindex $second 0]]
        }
        lappend units [list [ring_key {*}[center_of $inst]] flop $members]
    }
    return $units
}

proc bank_unit {bank chain} {
    set box [[$bank findITerm "scan_in\[$chain\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    list [ring_key $x $y] bank $bank
}

# Each bank is entered through a lockup latch, open while clk is low, on
# the bank's own clock net: the bank's first flop then takes the value of
# the cycle before even where the bank's clock arrives after the top's.
proc stitch_chain {chain in_port out_port units} {
    set block [ord::get_db_block]
    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set net [scan_net_of_port $in_port]
    set flops 0
    set latches 0
    set order {}
    foreach unit [ring_sort $units] {
        lassign $unit key kind members
        if {$kind eq "flop"} {
            foreach inst $members {
                [$inst findITerm SI] connect $net
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan"]
                    [$inst findITerm QN] connect $net
                }
                lappend order [$inst getName]
                incr flops
            }
            continue
        }
        set bank $members
        set name [string map {\\ {} [ _ ] {} . _} [$bank getName]]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${name}_$chain"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$bank findITerm clk] getNet]
        set entry [odb::dbNet_create $block "scan_lockup_${name}_${chain}_q"]
        [$latch findITerm Q] connect $entry
        set pin [$bank findITerm "scan_in\[$chain\]"]
        $pin disconnect
        $pin connect $entry
        set box [$pin getBBox]
        lassign [spine_box] west south east north
        $latch setLocation [$box xMin] [dbu [expr {($south + $north) / 2}]]
        $latch setPlacementStatus PLACED
        set net [[$bank findITerm "scan_out\[$chain\]"] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_${name}_out_$chain"]
            [$bank findITerm "scan_out\[$chain\]"] connect $net
        }
        lappend order [$latch getName] [$bank getName]
        incr latches
    }
    scan_drive_port $out_port $net
    return [list $flops $latches $order]
}

# Chains 0 to 3 share the top's clk flops in turn along the ring, and
# each threads chain k of every bank. Chain 4 holds the hclk flops.
# The order of every chain is written beside the stage.
proc stitch_top_chains {file} {
    ring_setup
    set ties {}
    foreach bank [banks] {
        foreach chain {0 1 2 3} {
            set net [[$bank findITerm "scan_in\[$chain\]"] getNet]
            if {$net ne "NULL"} { lappend ties $net }
        }
    }

    set shares {0 {} 1 {} 2 {} 3 {}}
    set index 0
    foreach unit [ring_sort [chain_units clk]] {
        dict lappend shares [expr {$index % 4}] $unit
        incr index
    }
    set handle [open $file w]
    puts $handle "chain,position,instance"
    set summary {}
    foreach chain {0 1 2 3 4} {
        if {$chain < 4} {
            set units [dict get $shares $chain]
            foreach bank [banks] { lappend units [bank_unit $bank $chain] }
        } else {
            set units [chain_units hclk]
        }
        lassign [stitch_chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $units] flops latches order
        set position 0
        foreach name $order { puts $handle "$chain,[incr position],[string map {\\ {}} $name]" }
        lappend summary [list $chain $flops $latches]
    }
    close $handle
    foreach net [lsort -unique $ties] { scan_drop_unloaded_tie $net }
    return $summary
}

# Follows a chain from its scan input to its scan output through the
# buffers that repair put on it, and counts what it passes.
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set counts {flops 0 latches 0 banks 0}
    for {set step 0} {$step < 100000} {incr step} {
        set next {}
        set pending [list $net]
        while {[llength $pending]} {
            set current [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} { return $counts }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master]) || $pin eq "scan_in\[$chain\]"} {
                    lappend next $iterm
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { lappend pending [$output getNet] }
                    }
                }
            }
        }
        if {[llength $next] != 1} { error "trace_chain: chain $chain splits or breaks after $counts" }
        set inst [[lindex $next 0] getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts banks
            set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        } elseif {[string match DLL* [$master getName]]} {
            dict incr counts latches
            set net [[$inst findITerm Q] getNet]
        } else {
            dict incr counts flops
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL"} { error "trace_chain: chain $chain ends at [$inst getName]" }
    }
    error "trace_chain: chain $chain does not end"
}
