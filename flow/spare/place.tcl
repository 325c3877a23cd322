source flow/spare/common.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_level start
set block [ord::get_db_block]
set db [ord::get_db]

# the released layout, fill apart
remove_fillers
set file [open $::env(FLOW_BUILD)/released_cells.txt w]
foreach inst [$block getInsts] { puts $file [$inst getName] }
close $file

# tiles of the spare pitch over the core, with the function cells in each
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * [$block getDbUnitsPerMicron])}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set tiles {}
foreach inst [$block getInsts] {
    if {![is_function_cell $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, ($x - [$core xMin]) / $pitch)}]
    set row [expr {min($rows - 1, ($y - [$core yMin]) / $pitch)}]
    dict lappend tiles [list $column $row] [list $x $y]
}

# Each tile with logic gets one group, at the function cell nearest to
# the tile's middle. A tile that the register files or the banks cover in
# part then still has its group among the cells that it holds.
set targets {}
foreach tile [lsort -dictionary [dict keys $tiles]] {
    lassign $tile column row
    set middle_x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set middle_y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
    set best {}
    set best_distance {}
    foreach place [dict get $tiles $tile] {
        lassign $place x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $place
            set best_distance $distance
        }
    }
    lappend targets $best
}
puts "spare: [llength $targets] groups on a [format %.1f $::env(SPARE_PITCH)] um pitch, $columns x $rows tiles"

# group cells
set masters {}
foreach name [env_list SPARE_CELLS] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spare: no master $name" }
    lappend masters $master
}
proc kind {master} { string tolower [lindex [split [$master getName] _] 0] }

set group 0
set placed {}
foreach target $targets {
    lassign $target x y
    set cells {}
    foreach master $masters {
        lappend cells [new_cell $master spare_${group}_[kind $master] $x $y]
    }

    # cells side by side about the target, rows above and below taking turns
    set row_height [[lindex $masters 0] getHeight]
    set span [expr {round($::env(SPARE_GROUP_WIDTH) * [$block getDbUnitsPerMicron])}]
    set left [expr {$x - $span / 2}]
    set place_x $left
    set offsets {0 1 -1 2 -2 3 -3 4 -4}
    set line 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$place_x + $width > $left + $span} {
            incr line
            set place_x $left
        }
        set place_y [expr {$y + [lindex $offsets $line] * $row_height}]
        $inst setLocation [expr {max([$core xMin], min([$core xMax] - $width, $place_x))}] \
            [expr {max([$core yMin], min([$core yMax] - $row_height, $place_y))}]
        incr place_x $width
    }
    lappend placed {*}$cells
    incr group
}
puts "spare: [llength $placed] cells in $group groups"

# legal sites for the groups, with every released cell locked
legalize $placed

# how far legalization took each group from its target
set worst 0
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    regexp {^spare_(\d+)_} [$inst getName] -> index
    lassign [lindex $targets $index] x y
    lassign [center $inst] center_x center_y
    set moved [expr {abs($center_x - $x) + abs($center_y - $y)}]
    set worst [expr {max($worst, $moved)}]
}
puts [format "spare: cells stand at most %.2f um from their group's target" [um $worst]]

save_stage 1_groups
