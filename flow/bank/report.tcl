source $::env(FLOW_COMMON)/views.tcl
read_views
read_db $::env(FLOW_BUILD)/$::env(FLOW_STAGE).odb
read_constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# cells by kind; taps and fill are not counted
set block [ord::get_db_block]
set counts [dict create cells 0 logic 0 flops 0 buffers 0 clock_gates 0 slvt 0 macros 0]
set area [dict create cells 0.0 macros 0.0 taps 0.0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
        continue
    }
    if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
        dict set area taps [expr {[dict get $area taps] + $cell_area}]
        continue
    }
    dict incr counts cells
    dict set area cells [expr {[dict get $area cells] + $cell_area}]
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[regexp {^(SDF|DFF)} $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffers
        dict incr counts logic
    } else {
        dict incr counts logic
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]

puts "stage $::env(FLOW_STAGE)"
puts [format "outline %.3f x %.3f um, core %.1f um2" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area]
puts [format "cells %d: logic %d (buffers %d), flops %d, clock gates %d; SLVT %d (%.1f%%)" \
    [dict get $counts cells] [dict get $counts logic] [dict get $counts buffers] [dict get $counts flops] \
    [dict get $counts clock_gates] [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts [format "area: cells %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
    [dict get $area cells] [dict get $area taps] [dict get $area macros] [expr {100.0 * $used / $core_area}]]

# slack at the slow corner for setup and the fast one for hold
puts [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

puts "\nworst setup paths"
report_checks -path_delay max -group_path_count 10 -format end -scene slow
report_checks -path_delay max -scene slow -fields {fanout cap slew}

puts "\nupdate loop"
report_checks -path_delay max -to [get_pins $::env(BANK_LOOP_PINS)] -scene slow -fields {fanout cap slew}

puts "\nregister files: reads"
report_checks -path_delay max -from [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] -filter "direction == output"] -scene slow
puts "\nregister files: addresses, enables and write data"
report_checks -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] -filter "direction == input"] -scene slow
report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] -filter "direction == input"] -scene fast

puts "\nworst hold paths"
report_checks -path_delay min -group_path_count 10 -format end -scene fast
