# Flat timing of the top and every bank copy in one session, for the mode
# in SIGNOFF_MODE at one corner. The driver script sets the environment.

proc env_list {name} {
    if {![info exists ::env($name)]} { error "flat_timing: $name is not set" }
    return $::env($name)
}

set mode [env_list SIGNOFF_MODE]
set corner [env_list FLAT_CORNER]

# cells, macros and netlists
foreach lib [env_list FLAT_LIBS] { read_liberty $lib }
foreach netlist [env_list FLAT_NETLISTS] { read_verilog $netlist }
link_design [env_list FLAT_TOP]

set banks [get_cells -hierarchical -filter "ref_name == [env_list FLAT_BLOCK]"]
if {[llength $banks] != [env_list FLAT_COPIES]} {
    error "flat_timing: [llength $banks] copies of [env_list FLAT_BLOCK], expected [env_list FLAT_COPIES]"
}

# Constraints of the mode; clocks are ideal only in a netlist without
# trees. With FLAT_SDC_ON_WIRES set they are read after the parasitics, as
# sign-off reads them, so that the port delays take the register nearest
# the mean clock arrival on the extracted wires as their reference.
set ::clock_tree_built [env_list FLAT_PROPAGATED]
set sdc_on_wires [expr {[info exists ::env(FLAT_SDC_ON_WIRES)] && $::env(FLAT_SDC_ON_WIRES) eq "1"}]
if {!$sdc_on_wires} {
    read_sdc [env_list FLAT_SDC]
}
# The register files have a typical view alone, so their own delays get
# 10% as in the bank's constraints, which the flat run does not read.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# An extraction of a flat layout may name its divider '|', since a slash
# can be part of a cell's name there. Each file is read with its own.
proc read_parasitics {path args} {
    set divider /
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match "\*D_NET*" $line]} break
    }
    close $file
    sta::set_path_divider $divider
    read_spef {*}$args $path
    sta::set_path_divider /
}

# parasitics, the top's own and each bank copy's under its instance
set top_spef [env_list FLAT_TOP_SPEF]
set bank_spef [env_list FLAT_BLOCK_SPEF]
if {$top_spef ne ""} {
    read_parasitics $top_spef
    foreach bank $banks {
        read_parasitics $bank_spef -path [get_full_name $bank]
    }

    # An output that drives nothing, such as an unused carry, has no wire to
    # extract. Only drivers with a load count as missing parasitics.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set missing {}
    set unloaded 0
    foreach line [split $listing "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            set net [get_nets -quiet -of_objects $driver]
        } else {
            set driver [get_ports -quiet $name]
            set net [get_nets -quiet $name]
        }
        set ends 1
        if {[llength $net]} {
            set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        }
        if {[llength $driver] && $ends <= 1} {
            incr unloaded
        } else {
            lappend missing $name
        }
    }
    puts "flat: parasitics missing on [llength $missing] loaded drivers, $unloaded drivers without loads"
    foreach name [lrange $missing 0 9] { puts "flat: no parasitics at $name" }
} else {
    puts "flat: no parasitics read"
}
if {$sdc_on_wires} {
    read_sdc [env_list FLAT_SDC]
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
}

# slack and the worst paths
set report [env_list FLAT_REPORT]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

# paths across a bank's edge, through any of its ports
set edge_pins {}
foreach bank $banks {
    foreach pin [get_pins -of_objects $bank] {
        if {[get_property $pin name] ne "clk"} { lappend edge_pins $pin }
    }
}
set edge {}
foreach kind {max min} {
    set paths [find_timing_paths -path_delay $kind -through $edge_pins -group_path_count 1 -sort_by_slack]
    lappend edge [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}
report_checks -path_delay max -through $edge_pins -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -through $edge_pins -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
puts "flat: $mode $corner across bank edges setup [lindex $edge 0] hold [lindex $edge 1]"

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
puts [format "flat: %s %s setup %.1f %.1f hold %.1f %.1f" $mode $corner $setup $setup_total $hold $hold_total]
