source $::env(FLOW_TOP)/common.tcl
read_top_views
read_db $::env(FLOW_BUILD)/3_grid.odb
read_constraints

# wires
# Signals stay on M2 to M7, the top's own layers. Clock nets are estimated
# on M5, whose resistance the kit's default for clocks overstates.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# registers on the data flow
# Placement by wire length alone leaves a pipeline register anywhere
# between its sources and its loads. The request broadcast register is
# fixed at the middle of the spine, so that it reaches the farthest bank
# with half the spine's length, and the return merge register at the east
# end of the spine, beside the east strip. The strips are fenced for the
# logic of their modules.
lassign [spine_box] spine_west spine_south spine_east spine_north
pack_cells [registers_in u_request_spine.] [expr {($spine_west + $spine_east) / 2}] east \
    $spine_south $spine_north
pack_cells [registers_in u_return_spine.] [expr {$spine_east - 1.0}] west $spine_south $spine_north
fence_strips

# global placement
# A first pass without the pins lets the pins follow the placed logic,
# then a timing-driven pass places against them.
set density 0.55
global_placement -skip_io -density $density
place_top_pins
global_placement -timing_driven -density $density

# repair at the slow corner with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_TOP)/timing.tcl
save_stage 4_place
