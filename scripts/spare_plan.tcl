proc setting {name} {
    if {![info exists ::env($name)]} { error "spare_plan: $name is not set" }
    return $::env($name)
}

# cells, macros and netlist
foreach lib [setting PLAN_LIBS] { read_liberty $lib }
read_verilog [setting PLAN_NETLIST]
link_design [setting PLAN_LEVEL]

# parasitics
# The extraction names its own divider in the header, and a slash can be
# part of a cell name, so the header's divider is used while reading.
proc read_parasitics {path} {
    set file [open $path]
    set divider /
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match "\*D_NET*" $line]} break
    }
    close $file
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
}

# constraints of the mode in SIGNOFF_MODE, clocks propagated
# The SDC asks for clock arrivals at the registers, and the timer keeps the
# net models of that moment, so the parasitics are read before it and again
# after it, as the sign-off timing does.
set spef [setting PLAN_SPEF]
read_parasitics $spef
set ::clock_tree_built 1
read_sdc [setting PLAN_SDC]
read_parasitics $spef

# unannotated drivers
# A driver whose net has no load has nothing to extract, so it is skipped.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr missing
        puts "spare_plan: no parasitics at $name"
    }
}
puts "plan: unannotated $missing"

# worst setup path of every endpoint
set_cmd_units -time ps
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
    set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    set role [string map {" " _} [$end check_role]]
    puts [format "plan: end %s %s %s %.3f %s" $role $clock $cell [get_property $end slack] [get_full_name $pin]]
}
# worst setup slack through each standard cell, over its outputs
foreach cell [get_cells *] {
    if {![regexp {_ASAP7_75t_} [get_property $cell ref_name]]} continue
    set worst {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq {} || $slack < $worst} { set worst $slack }
    }
    if {$worst ne {}} { puts [format "plan: cell %.3f %s" $worst [get_full_name $cell]] }
}
puts "plan: done"
