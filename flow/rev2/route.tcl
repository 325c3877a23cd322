source flow/rev2/common.tcl
read_level 1_connect
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# detailed routes of the changed nets on their guides
lassign [split $::env(FLOW_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(FLOW_BUILD)/2_route_drc.rpt -verbose 1
set markers [router_markers $::env(FLOW_BUILD)/2_route_drc.rpt]
if {$markers} { error "route: $markers router markers are left" }

save_stage 2_route
