proc setting {name} {
    if {![info exists ::env($name)]} { error "timing_reports: $name is not set" }
    return $::env($name)
}

proc result {key args} {
    puts "report: $key [join $args { }]"
}

set level [setting REPORT_LEVEL]
set folder [setting REPORT_FOLDER]
set path_count [setting REPORT_PATHS]
set listed [setting REPORT_LISTED]
file mkdir $folder

# cells, register files and netlists
foreach lib [setting REPORT_LIBS] { read_liberty $lib }
foreach netlist [setting REPORT_NETLISTS] { read_verilog $netlist }
link_design $level

set banks {}
if {[setting REPORT_BLOCK] ne ""} {
    set banks [get_cells -hierarchical -filter "ref_name == [setting REPORT_BLOCK]"]
    if {[llength $banks] != [setting REPORT_COPIES]} {
        error "timing_reports: [llength $banks] copies of [setting REPORT_BLOCK], expected [setting REPORT_COPIES]"
    }
}

# Constraints of the mode in SIGNOFF_MODE, clocks propagated. With
# REPORT_SDC_ON_WIRES set they are read after the parasitics, as sign-off
# reads them, so that the port delays take the register nearest the mean
# clock arrival on the extracted wires as their reference.
set ::clock_tree_built 1
set sdc_on_wires [expr {[info exists ::env(REPORT_SDC_ON_WIRES)] && $::env(REPORT_SDC_ON_WIRES) eq "1"}]

# The register files have a typical view alone, so their own delays get 10%
# at every corner, as in the bank's constraints, which the top does not read.
proc read_constraints {} {
    read_sdc [setting REPORT_SDC]
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
}
if {!$sdc_on_wires} {
    read_constraints
}

# parasitics
# An extraction may name its divider '|' where a slash is part of a cell
# name, so every file is read with the divider of its own header.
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

read_parasitics [setting REPORT_SPEF]
foreach bank $banks {
    read_parasitics [setting REPORT_BLOCK_SPEF] -path [get_full_name $bank]
}
if {$sdc_on_wires} {
    read_constraints
}

# annotation
# A driver whose net has no load, such as an unused carry, has no wire to
# extract, so only drivers with a load count as unannotated.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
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
result unannotated [llength $missing] $unloaded
foreach name [lrange $missing 0 9] { puts "timing_reports: no parasitics at $name" }

# setup and hold summary
set summary [open $folder/summary.txt w]
puts $summary "$level [setting SIGNOFF_MODE] [setting REPORT_CORNER]"
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    result $check [format "%.1f %.1f %d" $worst $total $failing]
    puts $summary [format "%-5s  WNS %8.1f ps  TNS %10.1f ps  violating endpoints %d" $check $worst $total $failing]
}
close $summary

# worst paths of each clock pair, then of the other groups
# Paths that start at an unclocked port, such as the asynchronous resets
# under their delay bounds, have no launch clock and are listed by group.
# In the top, the paths through a bank's functional ports are listed on
# their own. The scan ports are left out there, since the lockup latches
# in front of every chain put their half-cycle paths first.
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set edge_pins {}
foreach bank $banks {
    foreach pin [get_pins -of_objects $bank] {
        if {![string match {scan_*} [get_property $pin name]] && [get_property $pin name] ni {clk test_mode}} {
            lappend edge_pins $pin
        }
    }
}
set paths [open $folder/paths.txt w]
set worst [open $folder/worst.txt w]
set listed_paths 0
set edge_slack {}
foreach {check side} {setup max hold min} {
    set groups {}
    foreach launch $clocks {
        foreach capture $clocks {
            lappend groups "$launch>$capture" [list -from [get_clocks $launch] -to [get_clocks $capture]]
        }
    }
    foreach group [sta::path_group_names] {
        if {$group in $clocks || $group eq "unconstrained"} continue
        lappend groups [string map {" " _} $group] [list -path_group [list $group]]
    }
    if {[llength $edge_pins]} {
        lappend groups bank_edge [list -through $edge_pins]
    }
    foreach {name selection} $groups {
        set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count $listed \
                      -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} continue
        if {$name eq "bank_edge"} { dict set edge_slack $check [get_property [lindex $ends 0] slack] }
        foreach end $ends {
            set start [get_property $end startpoint]
            set finish [get_property $end endpoint]
            puts $worst [format "%-5s %-20s %9.1f  %s -> %s" $check $name [get_property $end slack] \
                             [get_full_name $start] [get_full_name $finish]]
            incr listed_paths
        }
        puts $paths "$check paths, $name"
        close $paths
        report_checks {*}$selection -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $folder/paths.txt
        set paths [open $folder/paths.txt a]
    }
}
close $paths
close $worst
result paths $listed_paths
if {[llength $edge_pins]} {
    if {[dict size $edge_slack] != 2} { error "timing_reports: no setup and hold path through a bank's ports" }
    result edge [format "%.1f %.1f" [dict get $edge_slack setup] [dict get $edge_slack hold]]
}

# clock latency at the register clock pins
# The arrival of the active edge is read early and late at every clock
# pin. The midpoint of the two is the pin's latency, and the skew is the
# spread of the midpoints, which leaves out the 5% derate on the shared tree.
proc latency {pins edge} {
    set early {}
    set late {}
    set middle {}
    foreach pin $pins {
        set low [get_property $pin arrival_min_$edge]
        set high [get_property $pin arrival_max_$edge]
        if {![string is double -strict $low] || ![string is double -strict $high] || abs($high) > 1e20} continue
        lappend early $low
        lappend late $high
        lappend middle [expr {($low + $high) / 2}]
    }
    if {![llength $middle]} { return {} }
    set low [tcl::mathfunc::min {*}$middle]
    set high [tcl::mathfunc::max {*}$middle]
    return [list [llength $middle] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
                $low $high [expr {$high - $low}]]
}

proc latency_line {file name figures} {
    if {![llength $figures]} {
        puts $file [format "%-32s  %s" $name "no clocked pins"]
        return
    }
    puts $file [format "%-32s %6d %9.1f %9.1f %9.1f %9.1f %8.1f" $name {*}$figures]
}

set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fakeregfile_*"]
set macro_pins [get_pins -quiet -of_objects $macros -filter "is_clock == 1"]
set macro_names [lmap pin $macro_pins { get_full_name $pin }]

set latencies [open $folder/clocks.txt w]
puts $latencies [format "%-32s %6s %9s %9s %9s %9s %8s" group pins "early" "late" "mid min" "mid max" skew]
foreach clock $clocks {
    foreach {edge option} {rise -rise_clock fall -fall_clock} {
        set pins [all_registers -clock_pins -edge_triggered $option [get_clocks $clock]]
        set pins [lmap pin $pins { if {[get_full_name $pin] in $macro_names} continue; set pin }]
        set figures [latency $pins $edge]
        if {[llength $figures]} {
            latency_line $latencies "$clock $edge registers" $figures
            if {$edge eq "rise"} { result latency $clock {*}[lrange $figures 0 5] }
        }
    }
}
latency_line $latencies "register file clock pins" [latency $macro_pins rise]

# port registers of the bank, behind its request and return pins
set inputs {req_* bist_start}
set outputs {rsp_* bist_busy bist_done bist_fail*}
proc port_registers {inputs outputs} {
    set cells [get_fanout -from $inputs -endpoints_only -only_cells -flat]
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
    set pins {}
    foreach cell [lsort -unique $cells] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
            if {[info exists ::register_pins([get_full_name $pin])]} { lappend pins $pin }
        }
    }
    return $pins
}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {$name ni $macro_names} { set ::register_pins($name) 1 }
}
if {![llength $banks]} {
    set pins [port_registers [get_ports $inputs] [get_ports $outputs]]
    set figures [latency $pins rise]
    latency_line $latencies "port registers" $figures
    if {![llength $figures]} { error "timing_reports: no port registers found" }
    result ports {*}$figures
} else {
    set every {}
    foreach bank $banks {
        set name [get_full_name $bank]
        set pins [port_registers [get_pins [lmap port $inputs { string cat $name / $port }]] \
                      [get_pins [lmap port $outputs { string cat $name / $port }]]]
        lappend every {*}$pins
        latency_line $latencies "$name port registers" [latency $pins rise]
    }
    set figures [latency $every rise]
    latency_line $latencies "all banks' port registers" $figures
    if {![llength $figures]} { error "timing_reports: no port registers found" }
    result ports {*}$figures
}
puts $latencies ""
close $latencies
report_clock_latency -digits 1 >> $folder/clocks.txt
report_clock_skew -setup -digits 1 >> $folder/clocks.txt
report_clock_skew -hold -digits 1 >> $folder/clocks.txt

# slew, capacitance and fanout limits
set limits [open $folder/limits.txt w]
foreach check {slew capacitance fanout} {
    set slack [sta::max_${check}_check_slack]
    set limit [sta::max_${check}_check_limit]
    set failing [sta::max_${check}_violation_count]
    if {$slack > 1e20} {
        result $check none 0
        puts $limits [format "max %-12s no limit set" $check]
        continue
    }
    result $check [format "%.2f %.2f %d" [expr {$limit - $slack}] $limit $failing]
    puts $limits [format "max %-12s worst %.2f against %.2f, %d violations" $check [expr {$limit - $slack}] $limit $failing]
}
puts $limits ""
close $limits
report_check_types -max_slew -max_capacitance -max_fanout -digits 2 >> $folder/limits.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 50 -digits 2 >> $folder/limits.txt

# worst slack through named pins, such as those of a change
if {[info exists ::env(REPORT_THROUGH)]} {
    set through [open $folder/through.txt w]
    foreach name [regexp -all -inline {\S+} $::env(REPORT_THROUGH)] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            result through $name missing missing
            continue
        }
        set values {}
        foreach side {max min} {
            set slack [get_property $pin slack_$side]
            lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "none"}]
        }
        result through $name {*}$values
        puts $through [format "%-48s setup %8s  hold %8s" $name {*}$values]
    }
    close $through
}

result done
