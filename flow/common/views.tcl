# kit and macro views, and the constraints of a stage

proc env_list {name} {
    if {![info exists ::env($name)]} { error "environment variable $name is not set" }
    return [regexp -all -inline {\S+} $::env($name)]
}

# slow corner for setup, fast corner for hold; the register files have
# one typical view, read at both
proc read_views {} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef [env_list FLOW_CELL_LEFS] { read_lef $lef }
    foreach lef [env_list FLOW_MACRO_LEFS] { read_lef $lef }
    define_corners slow fast
    foreach lib [env_list FLOW_LIBS_SLOW] { read_liberty -corner slow $lib }
    foreach lib [env_list FLOW_LIBS_FAST] { read_liberty -corner fast $lib }
    foreach lib [env_list FLOW_MACRO_LIBS] {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
}

# A name in the constraints that matches nothing stops the flow.
proc read_constraints {} {
    with_output_to_variable messages { read_sdc $::env(FLOW_SDC) }
    puts -nonewline $messages
    if {[regexp {not found|does nothing|matches nothing} $messages]} {
        error "read_constraints: $::env(FLOW_SDC) names objects that do not exist"
    }
    source $::env(FLOW_RC)
    set_dont_use [env_list FLOW_DONT_USE]
}

proc save_stage {name} {
    write_db $::env(FLOW_BUILD)/$name.odb
    write_def $::env(FLOW_BUILD)/$name.def
}
