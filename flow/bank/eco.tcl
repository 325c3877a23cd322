source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_views
read_db $::env(FLOW_BUILD)/9_route.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
read_spef $::env(FLOW_BUILD)/9_route.spef
set block [ord::get_db_block]

# what is left on the extracted routes
proc misses {} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set limits [regexp -all {\(VIOLATED\)} $limits]
    puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps, %d limits broken" $setup $hold $limits]
    expr {$setup < 0 || $hold < 0 || $limits > 0}
}

# The pins of every net, to find the nets that the repair touched.
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set here {}
        foreach iterm [$net getITerms] {
            lappend here "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]"
        }
        dict set pins [$net getName] [lsort $here]
    }
    return $pins
}

if {[misses]} {
    # repair on the extracted routes, cells placed between the fillers'
    # places, and only the nets whose pins changed routed again
    set before [net_pins]
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin 6
    detailed_placement
    set touched 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    puts "eco: $touched nets routed again"
    global_route -end_incremental
    lassign [split $::env(FLOW_LAYERS) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(FLOW_BUILD)/10_eco_drc.rpt
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
    check_supplies
    puts "eco: [check_wiring] wiring faults"
} else {
    puts "eco: nothing to repair"
}

save_stage 10_eco
