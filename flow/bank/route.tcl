source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_views
read_db $::env(FLOW_BUILD)/8_grt.odb
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# fill
# Every gap in the rows is filled before detailed routing, so that the
# router sees the fillers' rails. Each threshold flavour has its own
# fillers, which keep the implants continuous next to its cells.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies

# detailed route on the global routes of the stage before
lassign [split $::env(FLOW_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(FLOW_BUILD)/9_route_drc.rpt -verbose 1
set report [open $::env(FLOW_BUILD)/9_route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
set faults [check_wiring]
puts "route: $markers router markers, $faults wiring faults"

# The database and the DEF are written before any extraction, which
# would drop the router's patches.
save_stage 9_route
