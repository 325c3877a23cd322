proc setting {name} {
    if {![info exists ::env($name)]} { error "path_classes: $name is not set" }
    return $::env($name)
}

# design, constraints and parasitics
# The bank and the flat top are loaded by the timing reports, which also
# check their annotation. The top alone takes the banks' timing views.
if {[setting CLASS_LOADER] ne ""} {
    source [setting CLASS_LOADER]
} else {
    foreach lib [setting REPORT_LIBS] { read_liberty $lib }
    foreach netlist [setting REPORT_NETLISTS] { read_verilog $netlist }
    link_design [setting REPORT_LEVEL]
    set ::clock_tree_built 1
    read_sdc [setting REPORT_SDC]
    read_spef [setting REPORT_SPEF]

    # Unused ports and spare cells drive no load and have no wire, so only
    # drivers with a load count as unannotated.
    with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated drivers} $listing]} { error "path_classes: no annotation listing" }
    set missing 0
    foreach name [split $listing "\n"] {
        set name [string trim $name]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
        if {![llength $net]} continue
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            puts "classes: no parasitics at $name"
            incr missing
        }
    }
    puts "classes: unannotated $missing"
}

proc latency {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e20} { return "-" }
    return [format %.1f $value]
}

# The skew is taken between the midpoints of the early and late clock
# arrivals, which leaves out the derate on the shared tree, as the path's
# reconvergence credit does.
proc midpoint {pin} {
    set early [latency $pin min]
    set late [latency $pin max]
    if {"-" in [list $early $late]} { return "-" }
    return [format %.1f [expr {($early + $late) / 2}]]
}

# every failing endpoint, and every setup endpoint below the margin, with
# the figures of its worst path
# A query of a pin's arrival starts a new search, which frees the paths
# found before it, so the clock pins are read after every path is listed.
set slack_limit [setting CLASS_MARGIN]
set listing [open [setting CLASS_ENDPOINTS] w]
foreach {check side capture_side} {setup max min hold min max} {
    set limit [expr {$check eq "setup" ? $slack_limit : 0.0}]
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $limit -sort_by_slack]
    set rows {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack >= $limit} continue

        # cells and wires along the path
        set points [get_property $end points]
        set cells 0
        set cell_delay 0.0
        set wire_delay 0.0
        set previous "-"
        set previous_arrival 0.0
        foreach point $points {
            set pin [get_full_name [get_property $point pin]]
            set arrival [get_property $point arrival]
            set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
            if {$previous ne "-"} {
                set delay [expr {$arrival - $previous_arrival}]
                if {$instance ne "" && $instance eq $previous} {
                    incr cells
                    set cell_delay [expr {$cell_delay + $delay}]
                } else {
                    set wire_delay [expr {$wire_delay + $delay}]
                }
            }
            set previous $instance
            set previous_arrival $arrival
        }
        set start_arrival [get_property [lindex $points 0] arrival]
        set required [get_property [lindex $points end] required]

        # clocks and clock pins at both ends
        set start [get_property $end startpoint]
        set start_clock [get_property $end startpoint_clock]
        set end_clock [get_property $end endpoint_clock]
        set launch_pin "-"
        if {[llength [get_cells -quiet -of_objects $start]]} {
            set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"]
            if {[llength $clock_pins]} { set launch_pin [get_full_name [lindex $clock_pins 0]] }
        }
        set capture_pin [get_property $end endpoint_clock_pin]
        set capture_pin [expr {[llength $capture_pin] ? [get_full_name $capture_pin] : "-"}]
        set period 0.0
        if {[llength $end_clock] && $check eq "setup"} { set period [get_property $end_clock period] }
        lappend rows [list $slack [get_full_name $start] [get_full_name [get_property $end endpoint]] \
                          [expr {[llength $start_clock] ? [get_name $start_clock] : "-"}] \
                          [expr {[llength $end_clock] ? [get_name $end_clock] : "-"}] \
                          $cells $cell_delay $wire_delay $start_arrival $required $period $launch_pin $capture_pin]
    }

    # The launching cell's own arc is moved from the wires to the cells,
    # and the logic depth leaves it out.
    foreach row $rows {
        lassign $row slack start_name end_name start_clock end_clock cells cell_delay wire_delay \
            start_arrival required period launch_pin capture_pin
        set launch "-"
        set first_arc "-"
        if {$launch_pin ne "-"} {
            set launch [midpoint [get_pins $launch_pin]]
            set arrival [latency [get_pins $launch_pin] $side]
            if {$arrival ne "-"} {
                set first_arc [format %.1f [expr {$start_arrival - $arrival}]]
                set cell_delay [expr {$cell_delay + $first_arc}]
            }
        }
        set capture "-"
        set margin "-"
        if {$capture_pin ne "-"} {
            set capture [midpoint [get_pins $capture_pin]]
            set arrival [latency [get_pins $capture_pin] $capture_side]
            if {$arrival ne "-" && [string is double -strict $required]} {
                set margin [format %.1f [expr {$check eq "setup" ? $period + $arrival - $required : $required - $arrival}]]
            }
        }
        puts $listing [format "%s %.1f %s %s %s %s %d %.1f %.1f %s %s %s %s" $check $slack $start_name $end_name \
                           $start_clock $end_clock $cells $cell_delay $wire_delay $launch $capture $first_arc $margin]
    }
    puts "classes: $check [llength $rows]"
}
close $listing
puts "classes: done"
