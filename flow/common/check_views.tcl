source $::env(FLOW_COMMON)/views.tcl

# A warning while a view is read stops the check, since the carrier's
# tools would meet it too.
proc quietly {description script} {
    with_output_to_variable messages { uplevel 1 $script }
    puts -nonewline $messages
    foreach line [split $messages "\n"] {
        if {[regexp {^\[(WARNING|ERROR)} $line]} { error "check_views: $description: $line" }
    }
}

proc check_constraints {cell} {
    foreach lib [env_list CHECK_LIBS] { quietly $lib { read_liberty $lib } }
    read_verilog $::env(CHECK_NETLIST)
    link_design $cell
    quietly $::env(CHECK_SDC) { read_sdc $::env(CHECK_SDC) }
    if {![llength [all_clocks]]} { error "check_views: $::env(CHECK_SDC) defines no clock" }
    puts "check_views: $::env(CHECK_SDC) reads on $::env(CHECK_NETLIST) with [llength [all_clocks]] clocks"
}

proc check_abstract {cell} {
    read_lef $::env(CHECK_TECH_LEF)
    quietly $::env(CHECK_LEF) { read_lef $::env(CHECK_LEF) }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || ![$master isBlock]} { error "check_views: $::env(CHECK_LEF) has no block $cell" }
    set lef_pins [lsort [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        $term getName
    }]]

    # each timing view as a corner of its own
    define_corners {*}[lmap lib [env_list CHECK_LIBS] { file rootname [file tail $lib] }]
    foreach lib [env_list CHECK_LIBS] {
        set name [file rootname [file tail $lib]]
        quietly $lib { read_liberty -corner $name $lib }
        set lib_cell [get_lib_cells -quiet $name/$cell]
        if {![llength $lib_cell]} { error "check_views: $lib has no cell $cell" }
        set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $lib_cell] { get_name $pin }]]
        if {$lib_pins ne $lef_pins} {
            error "check_views: $lib has [llength $lib_pins] pins and $::env(CHECK_LEF) [llength $lef_pins]"
        }
    }
    puts "check_views: $::env(CHECK_LEF) and [llength [env_list CHECK_LIBS]] timing views agree on [llength $lef_pins] pins of $cell"
}

if {[info exists ::env(CHECK_SDC)]} {
    check_constraints $::env(CHECK_CELL)
} else {
    check_abstract $::env(CHECK_CELL)
}
