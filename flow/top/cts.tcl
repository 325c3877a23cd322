source $::env(FLOW_TOP)/common.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_top_views
read_db $::env(FLOW_BUILD)/5_place.odb
stage_settings
read_constraints
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# The strips' fences have done their work in placement. Cells outside a
# fence's group are kept out of it, so the tree's buffers could not stand
# among their sinks: the fences go.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# clock trees for clk, hclk and tck
# The banks' clk pins are sinks whose insertion delay the tree takes from
# their timing views, so their flops are balanced against the top's.
# The slew limit holds at the slow corner, which leaves the typical
# corner's 60 ps with room to spare.
set_max_transition 60 -clock_path [all_clocks]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
detailed_placement

# constraints again behind the tree
# Port delays count from the mean clock arrival at the registers, which
# is known only now.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_max_transition 60 -clock_path [all_clocks]

# repair at the slow corner for setup and the fast one for hold
# The synchronized core reset reaches some 400 flops all over the die;
# repair_design gives it a buffer tree and repair_timing sizes its paths
# against the propagated clocks.
estimate_parasitics -placement
if {[sdc_on_wires]} {
    read_constraints
    unset_case_analysis [get_ports scan_en]
    set_max_transition 60 -clock_path [all_clocks]
}
repair_limits
repair_timing -setup -repair_tns 100
if {$::env(FLOW_EARLY_HOLD)} {
    repair_hold 5
}
detailed_placement
global_connect
check_placement
check_supplies

estimate_parasitics -placement
set stage 6_cts
source $::env(FLOW_TOP)/timing.tcl
save_stage $stage
