source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_views
read_db $::env(FLOW_BUILD)/10_eco.odb

# the routed bank as handed on: database, DEF and netlist
check_placement
check_supplies
puts "final: [check_wiring] wiring faults"
save_stage final
write_verilog $::env(FLOW_BUILD)/final.v
