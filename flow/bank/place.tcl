source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_views
read_db $::env(FLOW_BUILD)/5_gpl.odb
read_constraints
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_LAYERS)
estimate_parasitics -placement

# electrical repair: slew, load and fanout, the scan enable tree among them
repair_tie_fanout
repair_design
detailed_placement

# timing at the slow corner for setup and the fast one for hold
# The register files ask 50 ps of hold on every input at every corner.
# With the ideal clock few of their inputs miss it; the buffers for the
# clock tree's skew come after the tree, and the outline leaves room.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0
detailed_placement
check_placement
check_constrained
check_supplies

estimate_parasitics -placement
report_wns
report_tns
report_wns -min
report_design_area

save_stage 6_place
write_verilog $::env(FLOW_BUILD)/6_place.v
