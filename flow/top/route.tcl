source $::env(FLOW_TOP)/common.tcl
read_top_views
read_db $::env(FLOW_BUILD)/7_groute.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed route on the global routes
detailed_route -output_drc $::env(FLOW_BUILD)/8_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
save_stage 8_route

# Extraction drops the router's patches from the database in memory, so
# it comes after the stage is saved. The ECO stage reads its parasitics.
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $::env(FLOW_BUILD)/8_route.spef
