proc setting {name} {
    if {![info exists ::env($name)]} { error "port_timing: $name is not set" }
    return $::env($name)
}

proc emit {args} { puts [join [concat port $args] \t] }
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

set view [setting PORT_VIEW]
set top [setting PORT_TOP]

# cells, macros and netlists
foreach lib [setting PORT_LIBS] { read_liberty $lib }
foreach netlist [setting PORT_NETLISTS] { read_verilog $netlist }
link_design $top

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

# parasitics ahead of the constraints, since at_mean_arrival picks its
# reference register from the arrivals that it finds
set top_spef [setting PORT_TOP_SPEF]
set banks [get_cells -quiet -hierarchical -filter "ref_name == [setting PORT_BLOCK]"]
if {[llength $banks] != [setting PORT_COPIES]} {
    error "port_timing: [llength $banks] copies of [setting PORT_BLOCK], expected [setting PORT_COPIES]"
}

# Flat, a net across a bank's edge takes the parasitics of the file read
# last, the bank's, as in flat timing's own check.
proc read_all_parasitics {} {
    read_parasitics $::top_spef
    if {$::view eq "flat"} {
        foreach bank $::banks {
            read_parasitics [setting PORT_BLOCK_SPEF] -path [get_full_name $bank]
        }
    }
}
read_all_parasitics

# Sign-off finds the macros among the database's blocks and leaves them out
# of the clock's mean arrival. The timer alone has no database, so the
# helper is handed their names through the same calls.
namespace eval ::port_macros {
    proc db {method} { return ::port_macros::library }
    proc library {method} { return [lmap name [setting PORT_MACROS] { interp alias {} ::port_macros::$name {} ::port_macros::master $name }] }
    proc master {name method} { expr {$method eq "isBlock" ? 1 : $name} }
}
namespace eval ::ord {}
proc ::ord::get_db {} { return ::port_macros::db }

# constraints of the mode, with sign-off's analysis settings
set ::clock_tree_built 1
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::$name [setting $name]
}
source [setting PORT_SDC]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The register files have a typical view alone, so their own delays get
# 10% as in the bank's constraints, which the flat run does not read.
if {$view eq "flat"} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
}

# A net keeps the reduced model of its first arrival query, so the
# parasitics are read again for the output loads to take effect.
read_all_parasitics
write_sdc -no_timestamp [setting PORT_EFFECTIVE_SDC]

# port groups
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
}
set groups {}
foreach {group patterns} [setting PORT_GROUPS] {
    set ports {}
    foreach port [get_ports -quiet $patterns] {
        if {[get_full_name $port] ni $clock_ports} { lappend ports $port }
    }
    if {![llength $ports]} { error "port_timing: no port of group $group matches $patterns" }
    dict set groups $group $ports
}

proc direction_ports {ports direction} {
    lmap port $ports { if {[get_property $port direction] ne $direction} continue; set port }
}

# The launching clock and edge stand in the path's tag. A path from a port
# without an input delay, such as trst_n, has none and counts from zero.
proc launch {end} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock mark]} { return {none 0.0} }
    list $clock [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc from_edge {end} {
    ps [expr {[$end data_arrival_time] - [lindex [launch $end] 1]}]
}

# worst setup and hold of each group, from and to its ports
dict for {group ports} $groups {
    foreach {direction option} {input -from output -to} {
        set members [direction_ports $ports $direction]
        if {![llength $members]} continue
        foreach {kind check} {max setup min hold} {
            set ends [find_timing_paths -path_delay $kind $option $members -group_path_count 1 -sort_by_slack]
            set worst {}
            foreach end $ends {
                if {![llength $worst] || [$end slack] < [$worst slack]} { set worst $end }
            }
            if {![llength $worst]} {
                emit slack $group $direction $check none
                continue
            }
            emit slack $group $direction $check [ps [$worst slack]] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
                [lindex [launch $worst] 0] [from_edge $worst]
        }
    }
}

# clock arrivals behind the port budgets
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $found $clock]} { error "port_timing: $clock does not reach its reference $label" }
    set spread {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} { dict set spread $side [ps $time] }
        }
    }
    emit reference $clock $label [ps [lindex [dict get $found $clock] 1]] [dict get $spread min] [dict get $spread max]
}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sets {}
    dict for {pin corners} $pins {
        set name [get_full_name $pin]
        set time [lindex $corners 1]
        dict lappend sets all $time
        set owner top
        foreach bank $banks {
            if {[string first "[get_full_name $bank]/" $name] == 0} { set owner banks }
        }
        dict lappend sets $owner $time
        foreach strip {u_west u_east} {
            if {[string match "$strip.*" $name]} { dict lappend sets $strip $time }
        }
    }
    dict for {set times} $sets {
        emit mean $clock $set [llength $times] [ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
}

# clock to output, at the constraints' loads and again at a fixed load
proc clock_to_output {load} {
    dict for {group ports} $::groups {
        set outputs [direction_ports $ports output]
        if {![llength $outputs]} continue
        foreach {kind check} {max late min early} {
            set ends [find_timing_paths -path_delay $kind -to $outputs -group_path_count 1000 -endpoint_path_count 1]
            set extreme {}
            foreach end $ends {
                set arrival [from_edge $end]
                if {![llength $extreme] || ($kind eq "max" ? $arrival > [lindex $extreme 0] : $arrival < [lindex $extreme 0])} {
                    set extreme [list $arrival [get_full_name [get_property $end endpoint]]]
                }
            }
            if {[llength $extreme]} {
                emit output $group $load $check [lindex $extreme 1] [lindex $extreme 0]
            }
        }
    }
}
clock_to_output sdc

set fixed_load [setting PORT_FIXED_LOAD]
dict for {group ports} $groups {
    set outputs [direction_ports $ports output]
    if {[llength $outputs]} { set_load $fixed_load $outputs }
}
read_all_parasitics
clock_to_output $fixed_load
emit end
