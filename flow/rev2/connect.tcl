source flow/rev2/common.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_level start
set block [ord::get_db_block]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# Every cell of 1.2 keeps its master and place. The changes are made
# inside an incremental global route, which then routes the changed nets
# alone on the released routes.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

proc find_iterm {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { error "connect: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "connect: $instance has no pin $pin" }
    return $iterm
}

# A spare's output gets a new net; every other target must exist.
proc net_named {name action} {
    set net [[ord::get_db_block] findNet $name]
    if {$action eq "spare"} {
        if {$net ne "NULL"} { error "connect: the spare's new net $name exists already" }
        set net [odb::dbNet_create [ord::get_db_block] $name]
    } elseif {$net eq "NULL"} {
        error "connect: no net $name"
    }
    return $net
}

proc current_net {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# the spares taken lose their do-not-touch mark, so that they can be
# rewired and timed from now on
set rows [lsearch -all -inline -not -regexp [table_rows $::env(REV2_TABLE)] {^action unloaded }]
set taken {}
foreach row $rows {
    if {![string match spare_* [dict get $row instance]]} continue
    set inst [$block findInst [dict get $row instance]]
    if {$inst eq "NULL"} { error "connect: no spare [dict get $row instance]" }
    if {![dict exists $taken [$inst getName]]} {
        if {![$inst isDoNotTouch]} { error "connect: spare [$inst getName] is not marked do-not-touch" }
        $inst setDoNotTouch 0
        dict set taken [$inst getName] $inst
    }
}
puts "connect: [dict size $taken] spare and tie cells taken"

set changed {}
foreach row $rows {
    set action [dict get $row action]
    set iterm [find_iterm [dict get $row instance] [dict get $row pin]]
    set source [dict get $row from_net]
    set target [dict get $row to_net]

    # the database must hold what the table was derived from
    if {$action ne "spare" && $source ne "" && [current_net $iterm] ne $source} {
        error "connect: [dict get $row instance]/[dict get $row pin] is on [current_net $iterm], not $source"
    }
    if {[current_net $iterm] ne ""} {
        lappend changed [current_net $iterm]
        $iterm disconnect
    }
    if {$target ne ""} {
        $iterm connect [net_named $target $action]
        lappend changed $target
    }
}

# Every changed net is routed again, with its old wires gone. A net left
# with its driver alone, behind a buffer that the change no longer reads,
# keeps no wire.
set changed [lsort -unique $changed]
set routed {}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers != 1} { error "connect: $name has $drivers drivers" }
    if {$loads} {
        lappend routed $name
    } else {
        puts "connect: $name keeps its driver alone"
    }
}
set file [open $::env(FLOW_BUILD)/changed_nets.txt w]
puts $file [join $changed \n]
close $file
puts "connect: [llength $changed] nets changed"

file delete $::env(FLOW_BUILD)/1_connect_congestion.rpt
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/1_connect_congestion.rpt
write_guides $::env(FLOW_BUILD)/1_connect.guide
set guided [lsearch -all -inline -regexp [read_lines $::env(FLOW_BUILD)/1_connect.guide] {^[^ ()]+$}]
foreach name $routed {
    if {[lsearch -exact $guided $name] < 0} { error "connect: $name has no global route" }
}

foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
save_stage 1_connect
