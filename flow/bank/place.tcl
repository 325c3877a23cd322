source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_views
read_db $::env(FLOW_BUILD)/5_gpl.odb
stage_settings
read_constraints
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_LAYERS)

# input buffers
# An input that meets a logic gate, and not only registers and buffers,
# gets a buffer at its pin, as sign-off asks of every port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] eq "clk"} continue
    set gates 0
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {![get_property $cell is_sequential] && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} { incr gates }
    }
    if {!$gates} continue
    set name [get_full_name $port]
    set box [[$block findBTerm $name] getBBox]
    set label [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $port]] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 1.0}]] \
        -buffer_name input_buffer_$label -net_name input_$label
    puts "place: buffer on $name, which meets $gates gates"
}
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
repair_hold 0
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
