source flow/spare/common.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_level 3_fill
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# detailed routes of the tie nets on their guides
lassign [split $::env(FLOW_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(FLOW_BUILD)/4_route_drc.rpt -verbose 1
set markers [router_markers $::env(FLOW_BUILD)/4_route_drc.rpt]
if {$markers} { error "route: $markers router markers are left" }

save_stage 4_route
