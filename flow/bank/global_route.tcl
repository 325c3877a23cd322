source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_views
read_db $::env(FLOW_BUILD)/7_cts.odb
stage_settings
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# first global route, judged on its own
# The route must end without overflow; the stage stops otherwise.
global_route -congestion_report_file $::env(FLOW_BUILD)/8_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
if {[sdc_on_wires]} {
    read_constraints
    unset_case_analysis [get_ports scan_en]
}
report_wns
report_tns
report_wns -min
report_tns -min

# repair on the routes, then the touched nets routed again
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold 6
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/8_grt_congestion.rpt
check_placement
check_supplies

estimate_parasitics -global_routing
report_clock_skew
report_wns
report_tns
report_wns -min
report_tns -min
report_design_area

save_stage 8_grt
write_guides $::env(FLOW_BUILD)/8_grt.guide
