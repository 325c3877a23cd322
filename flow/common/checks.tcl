# checks that end a stage with an error

# every endpoint timed, every input and output with a delay, no loop
proc check_constrained {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
    }
    if {[string trim $report] ne ""} {
        puts $report
        error "check_constrained: the constraints leave gaps"
    }
}

# macros fixed in place, inside the core, on the grid, in the allowed
# orientations and apart from each other
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "check_macros: $name is not fixed" }
        if {[$inst getOrient] ni $orientations} { error "check_macros: $name stands in [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "check_macros: $name reaches out of the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { error "check_macros: $name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "check_macros: $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# every supply pin on its net, and each net's grid in one piece; before
# legal placement the grid alone, since cells are not yet on the rails
proc check_supplies {{stage placed}} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} { error "check_supplies: [llength $open] supply pins are not on their net, such as [lindex $open 0]" }
    foreach net {VDD VSS} {
        if {$stage eq "placed"} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}
