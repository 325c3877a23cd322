source $::env(FLOW_COMMON)/views.tcl
read_views
read_db $::env(FLOW_BUILD)/$::env(FLOW_STAGE).odb
set ::clock_tree_built $::env(FLOW_TREE)
read_constraints
unset_case_analysis [get_ports scan_en]

# wires as the stage has them: estimated from placement, from global
# routes, or extracted from the detailed routes
switch $::env(FLOW_WIRES) {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    routed { extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing }
}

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
    if {[string match FILL* $name] || [string match DECAP* $name]} continue
    if {[string match TAPCELL* $name]} {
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

puts "stage $::env(FLOW_STAGE), wires from $::env(FLOW_WIRES)"
puts [format "outline %.3f x %.3f um, core %.1f um2" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area]
puts [format "cells %d: logic %d (buffers %d), flops %d, clock gates %d; SLVT %d (%.1f%%)" \
    [dict get $counts cells] [dict get $counts logic] [dict get $counts buffers] [dict get $counts flops] \
    [dict get $counts clock_gates] [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts [format "area: cells %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
    [dict get $area cells] [dict get $area taps] [dict get $area macros] [expr {100.0 * $used / $core_area}]]

# slack of each check at each corner
foreach scene {slow fast} {
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

# clock arrival at each corner
# A register's arrival is the middle of its early and late arrival. The
# registers at ports are held to the mean over all registers, the clock
# gates and register files left out.
proc arrival_of {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    return {}
}
# The test controls reach every flop and are left out of the port paths.
if {$::env(FLOW_TREE)} {
    set data_inputs [get_ports {rst_n cfg_bank_id* req_* bist_start scan_in*}]
    set data_outputs [get_ports {rsp_* bist_busy bist_done bist_fail* scan_out*}]
    set at_ports {}
    foreach pin [get_fanout -from $data_inputs -endpoints_only] { dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1 }
    foreach pin [get_fanin -to $data_outputs -startpoints_only] {
        if {[get_property $pin is_port]} continue
        dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
    }
    # spare flops have their clock tied
    set registers [lmap cell [get_cells -filter "ref_name =~ SDF*"] {
        if {[string match spare_* [get_full_name $cell]]} continue
        set cell
    }]
    set register_pins [get_pins -of_objects $registers -filter "name == CLK"]
    set file_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] -filter "name =~ *clk"]
    foreach scene {slow fast} {
        set arrivals {}
        foreach pin $register_pins { dict set arrivals [get_full_name [get_cells -of_objects $pin]] [arrival_of $pin $scene] }
        set values [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set worst 0.0
        set worst_register {}
        dict for {register time} $arrivals {
            if {![dict exists $at_ports $register]} continue
            if {abs($time - $mean) > $worst} {
                set worst [expr {abs($time - $mean)}]
                set worst_register $register
            }
        }
        set files [lmap pin $file_pins { arrival_of $pin $scene }]
        set slews [lmap pin $register_pins { get_property $pin slew_max }]
        puts [format "%s: clock at registers %.1f to %.1f ps, mean %.1f ps; %d port registers within %.1f ps of it (%s);\
            register files %.1f to %.1f ps; largest slew at a register %.1f ps" $scene \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [dict size $at_ports] $worst $worst_register \
            [tcl::mathfunc::min {*}$files] [tcl::mathfunc::max {*}$files] [tcl::mathfunc::max {*}$slews]]
    }
}

puts "\nworst setup paths"
report_checks -path_delay max -group_path_count 10 -format end -scene slow
report_checks -path_delay max -scene slow -fields {fanout cap slew}

puts "\nupdate loop"
report_checks -path_delay max -to [get_pins $::env(BANK_LOOP_PINS)] -scene slow -fields {fanout cap slew}

puts "\nregister files: reads"
report_checks -path_delay max -from [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] -filter "direction == output"] -scene slow
puts "\nregister files: addresses, enables and write data"
report_checks -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] -filter "direction == input"] -scene slow
foreach scene {fast slow} {
    report_checks -path_delay min -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] -filter "direction == input"] -scene $scene
}

puts "\nworst hold paths"
report_checks -path_delay min -group_path_count 10 -format end -scene fast
report_checks -path_delay min -group_path_count 10 -format end -scene slow
