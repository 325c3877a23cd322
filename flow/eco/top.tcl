source $::env(FLOW_TOP)/common.tcl
source $::env(FLOW_COMMON)/checks.tcl

# The released top with the ECO bank's abstract in place of the 1.0 one.
# Its own cells, wires and pins are read back from the released DEF as
# they are, so only the bank's view changes.
read_top_views
read_def $::env(ECO_TOP_RELEASED)/final.def
set block [ord::get_db_block]

# same eight banks in the same places
set banks [banks]
puts "eco top: [llength $banks] banks of master [[[lindex $banks 0] getMaster] getName]"
check_placement
check_supplies

write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog $::env(FLOW_BUILD)/final.v
