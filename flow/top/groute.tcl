source $::env(FLOW_TOP)/common.tcl
read_top_views
read_db $::env(FLOW_BUILD)/6_cts.odb
stage_settings
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_max_transition 60 -clock_path [all_clocks]

# layers
# M8 and M9 carry the supply alone. The kit's usual quarter of each
# layer is kept back for the router's detailed pass.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route, judged before any detailed routing
set report $::env(FLOW_BUILD)/7_groute.congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $report -verbose

# repair on the routed wires at both corners, the routes following
estimate_parasitics -global_routing
if {[sdc_on_wires]} {
    read_constraints
    unset_case_analysis [get_ports scan_en]
    set_max_transition 60 -clock_path [all_clocks]
}
global_route -start_incremental
repair_limits
repair_timing -setup -repair_tns 100
# Release 1.5 leaves hold to the routed ECO stage, whose extracted wires
# read the capture clocks at the west edge as sign-off does; estimated
# wires read them up to 38 ps later, and the descriptor inputs got up to
# seven hold cells more than they need.
if {$::env(FLOW_EARLY_HOLD)} {
    repair_hold 5
}
detailed_placement
global_connect
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
set stage 7_groute
source $::env(FLOW_TOP)/timing.tcl
save_stage $stage
