source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/checks.tcl
source flow/eco/common.tcl
read_views
read_db $::env(FLOW_BUILD)/4_route.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
read_spef $::env(FLOW_BUILD)/4_route.spef

# Hold gets the released flow's margin, 6 ps, because flat timing at the
# top reads hold inside the bank up to that much worse.
set hold_margin 6
proc misses {} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set limits [regexp -all {\(VIOLATED\)} $limits]
    puts [format "repair: setup WNS %.1f ps, hold WNS %.1f ps, %d limits broken" $setup $hold $limits]
    expr {$setup < 0 || $hold < $::hold_margin || $limits > 0}
}

if {[misses]} {
    # Repair on the extracted routes adds cells and moves none.
    set before [net_pins]
    remove_fillers
    global_route -start_incremental
    set held [hold_released]
    repair_design
    repair_timing -setup -skip_cell_moves -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
    free_released $held
    legalize_new_cells
    puts "repair: wires of [clear_changed_wires $before] changed nets taken off"
    file delete $::env(FLOW_BUILD)/5_repair_congestion.rpt
    global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/5_repair_congestion.rpt
    restore_fill
    lassign [split $::env(FLOW_LAYERS) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $::env(FLOW_BUILD)/5_repair_drc.rpt -verbose 1
    set report [open $::env(FLOW_BUILD)/5_repair_drc.rpt]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    check_placement
    check_supplies
    puts "repair: $markers router markers, [check_wiring] wiring faults"
} else {
    puts "repair: nothing to repair"
}

save_stage 5_repair
