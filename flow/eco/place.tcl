source $::env(FLOW_COMMON)/views.tcl
source flow/eco/common.tcl
read_views
read_db $::env(FLOW_BUILD)/1_patch.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# The fill stays out until the route, so that the new cells find room.
remove_fillers

# first places
# Each new cell starts at the mean of the pins that it meets, its new
# neighbours counted where they stood in the round before.
proc pin_center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set new_cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { lappend new_cells $inst }
}
set places {}
foreach inst $new_cells {
    dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
for {set round 0} {$round < 20} {incr round} {
    set moved {}
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[$other_inst isPlaced]} {
                    lassign [pin_center $other] x y
                } elseif {$round > 0} {
                    lassign [dict get $places [$other_inst getName]] x y
                } else continue
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [pin_center $bterm] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set moved [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            dict set moved [$inst getName] [dict get $places [$inst getName]]
        }
    }
    set places $moved
}
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "place: [llength $new_cells] new cells"

# Global placement spreads the new cells among the locked released ones,
# since a cell at the mean of its pins often sits where the wires of many
# others meet. Its netlist repair is off.
legalize_new_cells 1
check_placement

save_stage 2_place
