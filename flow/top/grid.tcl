source $::env(FLOW_TOP)/common.tcl
read_top_views
read_db $::env(FLOW_BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows, strips and spine
# The banks' signal pins stand along the whole spine edge on M5, so the
# cell rows are fed by M3 straps instead of the kit's M5 ones, and M6
# carries them across to M7.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 2.07 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.504

# mesh over the whole block
# M8 and M9 are close to their widest straps, 2 um wide and 1 um apart,
# so each rail covers a third of both layers. M7 ties them to the M6
# straps of the rows and of the banks. Its vias to M6 carry every bank's
# current, and at a pitch of 5 um the top's share of the drop reached
# 1.7% at the banks in the corners; at 2.5 um it is 1.4%, and M7 keeps
# over half its tracks for the wires that cross the banks.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.706 -pitch 2.5 -offset 1.25
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary

# Cut pitches above M6 keep the vias of an array at the deck's spacing;
# the tool's default arrays are too dense there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks
# Each bank brings its supply out as M6 straps, which meet the M7 straps.
define_pdn_grid -macro -name bank -cells rpe_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# bumps
# A 50 um lattice centred on the block, VDD and VSS alternating like a
# chessboard. Each bump feeds the M9 straps of its net under its pad, and
# those points are the supply sources of every drop analysis.
set bump_pitch 50.0
set pad_size 16.0
set columns [expr {int(floor($die_width / $bump_pitch))}]
set lines [expr {int(floor($die_height / $bump_pitch))}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($lines - 1) * $bump_pitch) / 2}]

# With FLOW_BUMP_CENTRE = banks the lattice is centred on the two rows of
# banks instead. The three-way top has a south strip of 52 um that draws
# little current, and the lattice centred on the die left the upper row's
# north edge 35 um from the nearest bumps.
if {$::env(FLOW_BUMP_CENTRE) eq "banks"} {
    set boxes [lmap bank [banks] { $bank getBBox }]
    set south [um [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]]
    set north [um [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
    set y0 [expr {($south + $north - ($lines - 1) * $bump_pitch) / 2}]
} elseif {$::env(FLOW_BUMP_CENTRE) ne "die"} {
    error "grid: FLOW_BUMP_CENTRE is $::env(FLOW_BUMP_CENTRE), not die or banks"
}

proc straps_under {net x y half} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set west [um [$box xMin]]
            set east [um [$box xMax]]
            if {$east < $x - $half || $west > $x + $half} continue
            lappend found [expr {($west + $east) / 2}]
        }
    }
    return [lsort -real -unique $found]
}

set bumps [open $::env(FLOW_BUILD)/3_bumps.csv w]
puts $bumps "net,bump_x,bump_y,layer,x,y"
set counts {VDD 0 VSS 0}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x0 + $i * $bump_pitch}]
        set y [expr {$y0 + $j * $bump_pitch}]
        set straps [straps_under $net $x $y [expr {$pad_size / 2}]]
        if {![llength $straps]} { error "grid: no $net strap on M9 under the bump at $x $y" }
        foreach strap $straps {
            foreach offset {-6.0 -2.0 2.0 6.0} {
                puts $bumps [format "%s,%.3f,%.3f,M9,%.3f,%.3f" $net $x $y $strap [expr {$y + $offset}]]
            }
        }
        dict incr counts $net
    }
}
close $bumps
puts "bumps: [dict get $counts VDD] VDD and [dict get $counts VSS] VSS, $columns x $lines at $bump_pitch um"

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_grid
