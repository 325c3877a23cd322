source $::env(FLOW_TOP)/common.tcl
read_top_views
read_db $::env(FLOW_BUILD)/8_route.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_max_transition 60 -clock_path [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef -corner slow $::env(FLOW_BUILD)/8_route.spef
read_spef -corner fast $::env(FLOW_BUILD)/8_route.spef
if {[sdc_on_wires]} {
    read_constraints
    unset_case_analysis [get_ports scan_en]
    set_max_transition 60 -clock_path [all_clocks]
}

proc misses {} {
    list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

proc report_misses {when} {
    lassign [misses] setup hold slew capacitance fanout
    puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance and %d fanout violations" \
        $when [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew $capacitance $fanout]
}

# last violations on the extracted wires
# Where nothing fails nothing is touched, and the routes stay as they are.
report_misses before
lassign [misses] setup hold slew capacitance fanout
set hold_target $::env(FLOW_ECO_HOLD)
if {$setup < 0 || ($hold < 0 && $hold_target eq "") || $slew + $capacitance + $fanout > 0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin 0
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_BUILD)/9_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
} elseif {$hold_target ne "" && [sta::time_sta_ui $hold] < $hold_target} {
    # Release 1.5 repairs the top's hold here alone, on the extracted wires,
    # to a margin above the one before, since sign-off reads port paths a
    # few ps below the router.
    global_route -start_incremental
    repair_hold $hold_target
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_BUILD)/9_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
save_stage 9_eco

set spef $::env(FLOW_BUILD)/9_eco.spef
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_misses after
