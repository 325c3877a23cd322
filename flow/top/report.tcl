source $::env(FLOW_TOP)/common.tcl
source $::env(FLOW_COMMON)/views.tcl
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_VIEW_CORNER)
read_corner_views $corner
read_db $::env(FLOW_BUILD)/$stage.odb
set ::clock_tree_built 1
read_constraints
if {$::env(FLOW_ROUTED)} {
    set spef $::env(FLOW_BUILD)/$stage.$corner.spef
    extract_parasitics -ext_model_file $::env(FLOW_RCX)
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set report [open $::env(FLOW_BUILD)/$stage.$corner.rpt w]

# slack
puts $report [format "setup: worst %.1f ps, total %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold: worst %.1f ps, total %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# The bank's own insertion delay, from its timing view at the slew at its
# clk pin, counts on top of the arrival there.
proc bank_latency {slew} {
    set text [read [open $::env(TOP_BANK_LIB_[string toupper $::corner])]]
    if {![regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_pin]} { return 0.0 }
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $clock_pin -> template values]} {
        return 0.0
    }
    set values [split $values ,]
    if {[llength $values] == 1} { return [lindex $values 0] }
    regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]*)\"\\)" $text -> slews
    set slews [split $slews ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set x0 [lindex $slews [expr {$i - 1}]]
    set x1 [lindex $slews $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc arrival {pin} { get_property $pin arrival_max_rise }

# registers on the paths of ports, by their clock pins
proc port_register_pins {} {
    set pins {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_property $path endpoint]
        set cell [get_cells -of_objects $end]
        if {[get_property $cell is_hierarchical] || ![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
        lappend pins [get_full_name $cell]
    }
    foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        lappend pins [get_full_name [get_cells -of_objects $start]]
    }
    lsort -unique $pins
}

# clocks: arrival at the top's registers, skew, the registers on port
# paths against the mean, and the banks' flops as the tree sees them
set port_cells [port_register_pins]
foreach clock {clk hclk tck} {
    set arrivals {}
    set port_arrivals {}
    set bank_arrivals {}
    set falling [lmap cell [all_registers -fall_clock $clock -edge_triggered -cells] { get_full_name $cell }]
    set half [expr {[get_property [get_clocks $clock] period] / 2}]
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        set pin [get_pins -of_objects $cell -filter "is_clock==1"]
        if {[string match g_bank* $name]} {
            set latency [bank_latency [get_property $pin slew_max_rise]]
            lappend bank_arrivals [expr {[arrival $pin] + $latency}]
            continue
        }
        set value [arrival $pin]
        if {$name in $falling} { set value [expr {$value - $half}] }
        lappend arrivals $value
        if {$name in $port_cells} { lappend port_arrivals $value }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%s: %d registers, arrival %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
        $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
    if {[llength $port_arrivals]} {
        set worst [tcl::mathfunc::max {*}[lmap value $port_arrivals { expr {abs($value - $mean)} }]]
        puts $report [format "%s: %d port registers, at most %.1f ps from the mean" $clock [llength $port_arrivals] $worst]
    }
    if {[llength $bank_arrivals]} {
        puts $report [format "%s: bank flops at %.1f to %.1f ps (pin and %.1f ps inside)" $clock \
            [tcl::mathfunc::min {*}$bank_arrivals] [tcl::mathfunc::max {*}$bank_arrivals] $latency]
    }
}

# slew on every pin of the clock nets, and at the clock pins of the
# top's registers alone
set worst {0.0 "" 0.0 ""}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst 0]} { lset worst 0 $slew; lset worst 1 [get_full_name $pin] }
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] isSequential] && $slew > [lindex $worst 2]} {
            lset worst 2 $slew
            lset worst 3 [get_full_name $pin]
        }
    }
}
puts $report [format "clock slew: at most %.1f ps, at %s; at register clock pins at most %.1f ps, at %s" {*}$worst]

# cells and area
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts $report [format "cells %d, area %.1f um2" $cells $area]

# The synchronized core reset reaches every core flop of the top, across
# the die, through the buffer tree that repair built.
set source [get_cells -hierarchical u_ctrl.u_reset_sync.u_sync.stage*1*]
set ends [lmap path [find_timing_paths -from $source -group_path_count 100000 -endpoint_path_count 1] {
    get_property $path slack
}]
puts $report [format "core reset: %d ends, worst setup slack %.1f ps" [llength $ends] [tcl::mathfunc::min {*}$ends]]

# worst ends
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(FLOW_BUILD)/$stage.$corner.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(FLOW_BUILD)/$stage.$corner.rpt
report_checks -path_delay min -fields {slew cap} -digits 1 >> $::env(FLOW_BUILD)/$stage.$corner.rpt
