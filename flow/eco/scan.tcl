source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/scan.tcl
source flow/eco/common.tcl
read_views
read_db $::env(FLOW_BUILD)/2_place.odb
set block [ord::get_db_block]
set released [released_cells]

# released flops under each clock source, past the buffers of the tree
proc flops_below {net} {
    set flops {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $flops
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new flop goes into a chain after the nearest released flop of its own
# clock, takes that flop's clock leaf and scan enable, and passes the chain
# on to the pin that followed it.
set report [open $::env(FLOW_BUILD)/scan_inserted.txt w]
set sources {}
foreach line [read_lines $::env(FLOW_BUILD)/changes/patch.txt] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "clock"} { dict set sources [lindex $words 1] [lrange $words 2 end] }
}
foreach name [lsort [dict keys $sources]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan: no new flop $name" }
    lassign [dict get $sources $name] kind source pin
    if {$kind eq "port"} {
        set root [[$block findBTerm $source] getNet]
    } else {
        set root [[[$block findInst $source] findITerm $pin] getNet]
    }
    set candidates [lmap flop [flops_below $root] { if {[dict exists $released [$flop getName]]} { set flop } else continue }]
    if {![llength $candidates]} {
        # clocked at the source and held out of the chains, its scan input
        # on its own output
        [$inst findITerm CLK] connect $root
        [$inst findITerm SE] connect [scan_net_of_port scan_en]
        [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
        puts $report "$name left out of the chains: no released flop on the clock of [join [dict get $sources $name] { }]"
        continue
    }
    lassign [center_of $inst] x y
    set nearest {}
    set best {}
    foreach flop $candidates {
        lassign [center_of $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $flop
        }
    }

    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    set next [chain_successor $nearest]
    set chain_net [$next getNet]
    [$inst findITerm SI] connect $chain_net
    $next disconnect
    $next connect [[$inst findITerm QN] getNet]
    set next_name [expr {[string match *dbBTerm* $next] ? [$next getName] : "[[$next getInst] getName]/SI"}]
    puts $report [format "%s after %s (%.1f um away), clock %s, before %s" $name [$nearest getName] \
        [expr {$best / double([$block getDbUnitsPerMicron])}] [[[$nearest findITerm CLK] getNet] getName] $next_name]
}
close $report

save_stage 3_scan
