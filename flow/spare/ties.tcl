source flow/spare/common.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_level 1_groups
set block [ord::get_db_block]
set db [ord::get_db]

# Every spare input is tied through a tie cell of its own group, at most
# SPARE_TIE_FANOUT loads to a tie cell, placed at the middle of the group.
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# The tie nets are made inside an incremental global route, which then
# routes them alone and keeps the released routes.
global_route -start_incremental
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set high_pins [env_list SPARE_HIGH_PINS]
set fanout $::env(SPARE_TIE_FANOUT)

proc tie_pins {group inputs master suffix fanout x y} {
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $fanout} {
        set count [llength $ties]
        set tie [new_cell $master spare_${group}_tie_${suffix}$count $x $y]
        set net [odb::dbNet_create [ord::get_db_block] spare_${group}_${suffix}$count]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach iterm [lrange $inputs $first [expr {$first + $fanout - 1}]] { $iterm connect $net }
        lappend ties $tie
    }
    return $ties
}

set ties {}
dict for {group cells} [groups] {
    set low {}
    set high {}
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$iterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getName] in $high_pins} { lappend high $iterm } else { lappend low $iterm }
        }
    }
    set x [expr {$sum_x / [llength $cells]}]
    set y [expr {$sum_y / [llength $cells]}]
    lappend ties {*}[tie_pins $group $low $tie_low lo $fanout $x $y] {*}[tie_pins $group $high $tie_high hi $fanout $x $y]
}
puts "ties: [llength $ties] tie cells"

# The groups' cells are free again while the tie cells are legalized. With
# them locked, the placer's check later flagged their flops as standing
# on blocked layers, in the top alone.
legalize [lmap inst [$block getInsts] { if {![is_spare $inst]} continue; set inst }]

# No spare input is left open, and the spares are kept from any later
# repair.
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "ties: [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
    $inst setDoNotTouch 1
}

file delete $::env(FLOW_BUILD)/2_ties_congestion.rpt
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/2_ties_congestion.rpt
write_guides $::env(FLOW_BUILD)/2_ties.guide
set routed [exec grep -c {^spare_} $::env(FLOW_BUILD)/2_ties.guide]
if {$routed != [llength $ties]} { error "ties: $routed of [llength $ties] tie nets have global routes" }

save_stage 2_ties
