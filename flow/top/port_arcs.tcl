source $::env(FLOW_TOP)/flat.tcl
read_flat_design
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
derate_register_files

# one report per port, edge and check
set out [open $::env(FLOW_ARCS_OUT) w]
proc report_port {out port direction edge delay} {
    set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
    with_output_to_variable text {
        report_checks $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap} -digits 3
    }
    puts $out "@@ [get_full_name $port] $direction $edge $delay"
    puts $out $text
}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input" && [llength [get_clocks -quiet [get_full_name $port]]]} continue
    foreach edge {rise fall} {
        foreach delay {max min} { report_port $out $port $direction $edge $delay }
    }
}
close $out
