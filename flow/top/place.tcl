source $::env(FLOW_TOP)/common.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_TOP)/chains.tcl
source $::env(FLOW_TOP)/merge.tcl
read_top_views
read_db $::env(FLOW_BUILD)/4_scan.odb
read_constraints

# The constraints hold scan_en at 0 in the functional modes. The flow
# lets it go, so that its fanout gets a buffer tree and the shift paths
# get hold repair.
unset_case_analysis [get_ports scan_en]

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
# end of the spine, beside the east strip.
lassign [spine_box] spine_west spine_south spine_east spine_north
set broadcast [registers_in u_request_spine.]
set merge [registers_in u_return_spine.]
pack_cells $broadcast [expr {($spine_west + $spine_east) / 2}] east $spine_south $spine_north
pack_cells $merge [expr {$spine_east - 1.0}] west $spine_south $spine_north

# return merge as a chain along the spine
puts "merge: [chain_return_merge] score bits chained along the spine"

# The strips are fenced for the logic of their modules until the clock
# tree stage.
fence_strips

# global placement
# A first pass without the pins lets the pins follow the placed logic,
# then a timing-driven pass places against them.
set density 0.55
global_placement -skip_io -density $density
place_top_pins
global_placement -timing_driven -density $density

# scan chains by place, then placement again with them
foreach chain [stitch_top_chains $::env(FLOW_BUILD)/5_place.chains.csv] {
    lassign $chain index flops latches
    puts "scan: chain $index has $flops top flops and $latches lockup latches"
}
global_connect
global_placement -timing_driven -incremental -density $density

# repair at the slow corner with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
join_fences

# Packing knows nothing of the sites where a scan flop's own M2 shapes
# meet the grid, so the legaliser may move the packed registers to the
# nearest free sites before they are fixed again.
foreach inst [concat $broadcast $merge] { $inst setPlacementStatus PLACED }

# The return merge registers are legalised in a region of their own, the
# last 10 um of the spine. Cells that global placement left among them
# would otherwise push some of them further west.
if {[info exists ::env(FLOW_MERGE_REGION)] && $::env(FLOW_MERGE_REGION) ne ""} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set east_end [dbu $spine_east]
    set west_end [expr {$origin + int(ceil(($east_end - [dbu $::env(FLOW_MERGE_REGION)] - $origin) / double($site))) * $site}]
    set region [odb::dbRegion_create $block merge]
    odb::dbBox_create $region $west_end [dbu $spine_south] $east_end [dbu $spine_north]
    set group [odb::dbGroup_create $region merge]
    foreach inst $merge { $group addInst $inst }
    puts "merge: region [um $west_end] to [um $east_end] um for [llength $merge] registers"
}
detailed_placement
foreach inst [concat $broadcast $merge] { $inst setPlacementStatus FIRM }
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set stage 5_place
source $::env(FLOW_TOP)/timing.tcl
save_stage $stage
