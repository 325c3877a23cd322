source $::env(FLOW_COMMON)/views.tcl
read_views
read_verilog $::env(FLOW_NETLIST)
link_design rpe_bank
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# outline
# The core keeps two sites at the west and east edges, a row at the south
# edge and about four rows under the pins of the north edge.
set site [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set site_width [um [[$site getSite] getWidth]]
set row_height [um [[$site getSite] getHeight]]
set die_width $::env(BANK_WIDTH)
set die_height $::env(BANK_HEIGHT)
set margin_west [expr {2 * $site_width}]
set margin_south $row_height
set margin_north [expr {4 * $row_height}]
set sites [expr {int(($die_width - 2 * $margin_west) / $site_width + 1e-6)}]
set rows [expr {int(($die_height - $margin_south - $margin_north) / $row_height + 1e-6)}]
set margin_east [expr {$die_width - $margin_west - $sites * $site_width}]
set margin_north [expr {$die_height - $margin_south - $rows * $row_height}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites \
    -core_space [list $margin_south $margin_north $margin_west $margin_east]
source $::env(FLOW_TRACKS)
align_tracks

set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set core_south [um [$core yMin]]
set die [$block getDieArea]
set die_north [um [$die yMax]]
puts "outline [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um, $rows rows of $sites sites"

# register files
# The files stand in one row along the south edge, away from the spine.
# Their pins are all on the west edge, so in each pair the left file is
# mirrored (MY) and both face one pin channel; pairs stand back to back.
# The /8 file, mirrored too, faces a channel of its own at the west end.
proc macros_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set table8 [macros_of fakeregfile_32x46 .]
set table24 [macros_of fakeregfile_128x64 $::env(BANK_MACROS24)]
set table16 [macros_of fakeregfile_128x64 $::env(BANK_MACROS16)]
set found [list [llength $table24] [llength $table16] [llength $table8]]
if {$found eq {4 2 1}} {
    set row_of_macros [list \
        [lindex $table8 0] MY channel 1 \
        [lindex $table24 0] MY channel 2 [lindex $table24 1] R0 back {} \
        [lindex $table24 2] MY channel 2 [lindex $table24 3] R0 back {} \
        [lindex $table16 0] MY channel 2 [lindex $table16 1] R0]
} elseif {$found eq {6 3 1}} {
    # Three ways: the /24 pairs, then the first two /16 ways as a pair,
    # then the third /16 way sharing a channel with the /8 file at the
    # east end.
    set row_of_macros [list \
        [lindex $table24 0] MY channel 2 [lindex $table24 1] R0 back {} \
        [lindex $table24 2] MY channel 2 [lindex $table24 3] R0 back {} \
        [lindex $table24 4] MY channel 2 [lindex $table24 5] R0 back {} \
        [lindex $table16 0] MY channel 2 [lindex $table16 1] R0 back {} \
        [lindex $table16 2] MY channel 2 [lindex $table8 0] R0]
} else {
    error "floorplan: expected 4 or 6 /24, 2 or 3 /16 and 1 /8 register files, found [join $found {, }]"
}

# The width left over goes to the channels: a half share to the /8 file's
# channel, whose pin edge is half as long, and a full share to each pair's.
set back_gap 1.0
set macro_width 0.0
set shares 0
foreach {item what} $row_of_macros {
    if {$item eq "channel"} { incr shares $what; continue }
    if {$item eq "back"} { set macro_width [expr {$macro_width + $back_gap}]; continue }
    set macro_width [expr {$macro_width + [um [[$item getMaster] getWidth]]}]
}

# Each file's pins are 24 nm wide, on its pin edge, and the router
# reaches some of them only across the file's own supply shapes unless
# the edge stands at the right place among the kit's tracks, which repeat
# every 144 nm. Trial routes found clean places for the pin edge at 136 nm
# (unmirrored) and 82 nm (mirrored) past a multiple of 144 nm. Every file
# is moved east onto the next such place, for which the channels give up
# one pitch each.
set track_pitch 0.144
set edge_offset [dict create R0 0.136 MY 0.082]
set files [expr {[llength $table8] + [llength $table24] + [llength $table16]}]
set channel_unit [expr {($core_east - $core_west - $macro_width - $files * $track_pitch) / $shares}]
puts "channels of [format %.2f $channel_unit] um per share"

set x $core_west
set channels {}
set previous {}
foreach {item what} $row_of_macros {
    set follows_channel [expr {$previous eq "channel"}]
    set previous $item
    if {$item eq "channel"} {
        set width [expr {$what * $channel_unit}]
        lappend channels [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        continue
    }
    if {$item eq "back"} { set x [expr {$x + $back_gap}]; continue }
    set width [um [[$item getMaster] getWidth]]
    set edge [expr {$what eq "MY" ? $x + $width : $x}]
    set offset [dict get $edge_offset $what]
    set edge [expr {ceil(($edge - $offset) / $track_pitch - 1e-9) * $track_pitch + $offset}]
    set x [expr {$what eq "MY" ? $edge - $width : $edge}]
    if {$follows_channel} { lset channels end 1 $x }
    place_macro -macro_name [$item getName] -location [list $x $core_south] -orientation $what
    $item setPlacementStatus FIRM
    set x [expr {$x + $width}]
}
set macro_top [expr {$core_south + [um [[[lindex $table24 0] getMaster] getHeight]]}]

# The channels carry the macros' pins and hold no rows, so they are
# blocked for placement up to the macros' top edge and its halo.
set halo 2.0
foreach channel $channels {
    lassign $channel west east
    create_blockage -region [list $west $core_south $east [expr {$macro_top + $halo}]]
}

# pins
# Every signal pin is on M5 at the north edge, which faces the spine.
# Each level's requests and returns stand over its own macros, and the
# shared request fields, the clock and the test ports over the middle pair.
proc ports_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set bits [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $bits]} { error "floorplan: no port matches $pattern" }
        lappend found {*}$bits
    }
    return $found
}

# The north edge is cut into four spans at the macros' back gaps: the /8
# span reaches to the first /24 macro, the last span to the core's end.
proc west_of {inst} { um [[$inst getBBox] xMin] }
proc east_of {inst} { um [[$inst getBBox] xMax] }
proc between {west_inst east_inst} { expr {([east_of $west_inst] + [west_of $east_inst]) / 2} }
set shared_pins {cfg_bank_id* req_valid req_flags* req_severity* req_epoch* rst_n clk
                 bist_start bist_busy bist_done bist_fail* test_mode scan_en scan_in* scan_out*}
set pins8 {req_key8* req_poison[2] rsp_valid[2] rsp_drop[2] rsp_score8*}
set pins24 {req_key24* req_poison[0] rsp_valid[0] rsp_drop[0] rsp_score24*}
set pins16 {req_key16* req_poison[1] rsp_valid[1] rsp_drop[1] rsp_score16*}
if {[llength $table24] == 4} {
    set cut1 [between [lindex $table24 1] [lindex $table24 2]]
    set cut2 [between [lindex $table24 3] [lindex $table16 0]]
    set pin_groups [list \
        [list $core_west [west_of [lindex $table24 0]]] $pins8 \
        [list [west_of [lindex $table24 0]] $cut1] $pins24 \
        [list $cut1 $cut2] $shared_pins \
        [list $cut2 $core_east] $pins16]
} else {
    # With three ways the /24 span covers two pairs, the shared fields
    # stand over the third, and the /8 span over its own pair.
    set cut1 [between [lindex $table24 3] [lindex $table24 4]]
    set cut2 [between [lindex $table24 5] [lindex $table16 0]]
    set cut3 [between [lindex $table16 1] [lindex $table16 2]]
    set pin_groups [list \
        [list $core_west $cut1] $pins24 \
        [list $cut1 $cut2] $shared_pins \
        [list $cut2 $cut3] $pins16 \
        [list $cut3 $core_east] $pins8]
}
set placed_pins 0
foreach {span patterns} $pin_groups {
    lassign $span west east
    set names [ports_of $patterns]
    set step [expr {($east - $west) / [llength $names]}]
    set x [expr {$west + $step / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $die_north] -force_to_die_boundary
        set x [expr {$x + $step}]
        incr placed_pins
    }
}
set all_ports [llength [get_ports *]]
if {$placed_pins != $all_ports} { error "floorplan: placed $placed_pins pins of $all_ports ports" }

# taps
# Row pieces under 14 um beside a macro would get no tap, so none is kept.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

save_stage 2_floorplan
