source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/checks.tcl
source flow/eco/common.tcl
read_views
read_db $::env(FLOW_BUILD)/3_scan.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# slew, load and fanout of the new nets, on the placement
# The copied logic comes from synthesis unbuffered, and the engine's new
# write bit alone reaches every odd write-data pin of the register files.
global_route -start_incremental
set held [hold_released]
estimate_parasitics -placement
repair_design
free_released $held
legalize_new_cells

# routes of the new and changed nets
set released [released_nets]
set cleared [clear_changed_wires $released]
puts "route: wires of $cleared changed nets taken off, [llength [changed_nets $released]] nets new or changed"
file delete $::env(FLOW_BUILD)/4_route_congestion.rpt
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/4_route_congestion.rpt
write_guides $::env(FLOW_BUILD)/4_route.guide

# fill, then detailed route on the guides
restore_fill
check_placement
check_supplies
lassign [split $::env(FLOW_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(FLOW_BUILD)/4_route_drc.rpt -verbose 1
set report [open $::env(FLOW_BUILD)/4_route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "route: $markers router markers, [check_wiring] wiring faults"

save_stage 4_route
