source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_views
read_db $::env(FLOW_BUILD)/4_scan.odb
read_constraints

# The SDC holds scan_en at 0 in the functional modes. The flow lets it
# go, so that its fanout is buffered and the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_LAYERS)

# first placement, timed at the slow corner with the ideal clock
global_placement -timing_driven -virtual_cts -density $::env(BANK_DENSITY)

# chains by place, swept in strips of 2 um
set lengths [scan_stitch {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} 2.0]
puts "scan: chains of [join $lengths {, }] flops"

# placement again with the chains
global_placement -timing_driven -virtual_cts -incremental -density $::env(BANK_DENSITY)

# constraints complete, macros legal, supplies whole
check_constrained
check_macros {R0 MY}
check_supplies global

save_stage 5_gpl
write_verilog $::env(FLOW_BUILD)/5_gpl.v
