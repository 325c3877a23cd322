source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_views
read_db $::env(FLOW_BUILD)/6_place.odb
stage_settings
read_constraints
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(FLOW_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
set block [ord::get_db_block]

# The tree is routed on M5 and M6, whose resistance is well under the
# platform's figure for clock wires.
set_wire_rc -clock -layer M5

# register files off the tree
# The tree builder would give the register files a branch of their own,
# far earlier than the flops, so their clock pins leave the clock net
# until the tree stands.
set clock_net [$block findNet clk]
set file_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] isBlock]} { lappend file_clock_pins $iterm }
}
set files [llength [lmap inst [$block getInsts] { if {[$inst isBlock]} { set inst } else continue }]]
if {[llength $file_clock_pins] != 2 * $files} {
    error "cts: [llength $file_clock_pins] register-file clock pins on clk, not two for each of $files files"
}
foreach iterm $file_clock_pins { $iterm disconnect }

# tree
# BUFx12 drives the trunk, and the leaves come from the middle sizes. A
# bound of 25 ps left a port register 30 ps from the mean arrival on the
# routed bank, and 15 ps brings that under 20 ps for 20 ps more insertion
# delay. The slew aim at the slow corner keeps the typical one well under
# the 60 ps limit.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 15 -max_slew 45 -apply_ndr none

# register files onto the tree
# Each clock pin of a file loads a leaf as twenty flops would, and gets a
# buffer of its own in the row above the files. The buffers hang on the
# net that feeds the leaf buffer nearest to the pins, so they come out at
# the leaves' time. Only buffers between clk and the clock gates count,
# since a file must never be clocked behind a gate.
set dbu [$block getDbUnitsPerMicron]
set leaf_buffers {}
set nets [list $clock_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend nets $output
        foreach load [$output getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} { dict set leaf_buffers [$inst getName] $inst }
        }
    }
}
set row_above [expr {[lindex [lsort -integer [lmap iterm $file_clock_pins { [[$iterm getInst] getBBox] yMax }]] end] + 2.5 * $dbu}]
foreach macro [lsort -unique [lmap iterm $file_clock_pins { [$iterm getInst] getName }]] {
    set pins [lmap iterm $file_clock_pins { if {[[$iterm getInst] getName] eq $macro} { set iterm } else continue }]
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest {}
    set best 1e12
    dict for {name buffer} $leaf_buffers {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $row_above)}]
        if {$distance < $best} {
            set best $distance
            set nearest $buffer
        }
    }
    set feed [[$nearest findITerm A] getNet]
    # FLOW_FILE_CLOCK_LEVELS > 0 hangs the file that many levels of the
    # tree further up, so that it is clocked ahead of the registers that
    # write it (release 1.5); 0 keeps it at the leaves' time.
    for {set up 0} {$up < $::env(FLOW_FILE_CLOCK_LEVELS)} {incr up} {
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "cts: the tree above [$feed getName] has no buffer to hang $macro on"
        }
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    set name [string map {\\ {} [ _ ] _ . _} $macro]
    foreach iterm $pins {
        set pin [[$iterm getMTerm] getName]
        $iterm connect $feed
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$feed getName] \
            -load_pins [list [[$iterm getInst] getName]/$pin] \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($row_above) / $dbu}]] \
            -buffer_name clkbuf_file_${name}_$pin -net_name clknet_file_${name}_$pin
    }
    puts "cts: $macro hangs on [$feed getName], beside the leaf buffer [$nearest getName]"
}

# The files' buffers load the tree above the leaves, and on the three-way
# bank's first tree they left a BUFx4 there with 41 fF and 144 ps of slew
# at SS, which made its whole branch late. With FLOW_CLOCK_SLEW_SIZING set,
# every tree buffer whose slew at SS passes the tree's aim is sized up to
# the trunk's buffer.
if {$::env(FLOW_CLOCK_SLEW_SIZING)} {
    estimate_parasitics -placement
    set trunk [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set sized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] || [string match clkbuf_file_* $name] || [$inst getMaster] eq $trunk} continue
        if {[get_property [get_pins $name/Y] slew_max] > 45.0} {
            $inst swapMaster $trunk
            incr sized
        }
    }
    puts "cts: $sized tree buffers sized up for slew"
}
detailed_placement

# With the tree built the constraints are read again: the port delays now
# count from the mean arrival at the registers, at each corner.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold

# repair at both corners
# Hold gets 6 ps more than the checks ask, because flat timing at the
# top reads hold inside the bank up to that much worse.
repair_design
repair_timing -setup
repair_hold 6
detailed_placement
check_placement
check_supplies

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_wns
report_tns
report_wns -min
report_tns -min
report_design_area

save_stage 7_cts
