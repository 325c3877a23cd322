source $::env(FLOW_TOP)/common.tcl
read_top_views
read_verilog $::env(TOP_NETLIST)
link_design rpe_top
read_constraints

set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set bank_master [[ord::get_db] findMaster rpe_bank]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# outline
# Two rows of four banks with the spine channel between them. The die is
# twice as wide as tall, so the south strip takes what the height leaves
# once the west and east strips have their minimum width. Gaps are whole
# sites and the channel and south strip whole rows.
set gap [expr {round(6.0 / $site_width) * $site_width}]
set channel [expr {floor(10.0 / $row_height) * $row_height}]
set strip_min 20.0
set south_min 15.0

set bank_span [expr {4 * $bank_width + 3 * $gap}]
set south [expr {($bank_span + 2 * $strip_min) / 2 - 2 * $bank_height - $channel}]
set south_rows [expr {int(ceil(max($south, $south_min) / $row_height))}]
while 1 {
    set south [expr {$south_rows * $row_height}]
    set die_height [expr {$south + 2 * $bank_height + $channel}]
    set strip_sites [expr {int(round((2 * $die_height - $bank_span) / 2 / $site_width))}]
    set strip [expr {$strip_sites * $site_width}]
    if {$strip >= $strip_min} break
    incr south_rows
}
set die_width [expr {2 * $strip + $bank_span}]
initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(FLOW_TRACKS)
puts [format "outline %.3f x %.3f um (aspect %.4f), strips %.3f um, south strip %.3f um, gaps %.3f um, channel %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $strip $south $gap $channel]

# banks
# Lower row unmirrored, upper row mirrored about the x axis, so that the
# pin edge of every bank faces the spine. Bank b stands in column b mod 4
# of row b / 4, counted from the west.
set lower_row $south
set upper_row [expr {$south + $bank_height + $channel}]
foreach bank [banks] index {0 1 2 3 4 5 6 7} {
    set x [expr {$strip + ($index % 4) * ($bank_width + $gap)}]
    if {$index < 4} {
        place_macro -macro_name [$bank getName] -location [list $x $lower_row] -orientation R0
    } else {
        place_macro -macro_name [$bank getName] -location [list $x $upper_row] -orientation MX
    }
    $bank setPlacementStatus FIRM
}

# gaps
# The gaps between neighbours keep no cells: their rows would be too short
# for taps. They are taken from the banks as placed, since placement
# snaps each bank to the routing grid.
set placed [banks]
foreach first {0 1 2 4 5 6} {
    set west [[lindex $placed $first] getBBox]
    set east [[lindex $placed [expr {$first + 1}]] getBBox]
    create_blockage -region [list [um [$west xMax]] [um [$west yMin]] [um [$east xMin]] [um [$west yMax]]]
}

# pins
place_top_pins

# taps
# A halo of half a gap cuts the rows in the gaps entirely. Along the pin
# edges one row is given up, so that no rail lies on a bank's edge.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x [expr {$gap / 2}] -halo_width_y $row_height -row_min_width 14

save_stage 2_floorplan
