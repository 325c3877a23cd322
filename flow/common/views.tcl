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

# Settings of release 1.5 that only the router's own commands can give
# live in a hook file under tools/, named by FLOW_HOOKS. It defines
# hook_stage_settings and hook_repair_hold. Without it every stage runs
# as in the releases before.
proc flow_hooks_on {} {
    if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} { return 0 }
    if {[info commands hook_repair_hold] eq ""} { source $::env(FLOW_HOOKS) }
    return 1
}

# stage settings of the hook, kept in the database
proc stage_settings {} {
    if {[flow_hooks_on]} { hook_stage_settings }
}

# Repair of slew, load and fanout. Sign-off holds the nets of ports that
# the constraints hold constant to their limits too, but the timer gives a
# constant net no slew. With the hook, test_mode is let go for the repair
# and held at its functional value of 0 again after it.
proc repair_limits {} {
    if {![flow_hooks_on]} {
        repair_design
        return
    }
    unset_case_analysis [get_ports test_mode]
    hook_repair_limits
    set_case_analysis 0 [get_ports test_mode]
}

# Hold repair to a margin. The hook pads only the ends that miss the
# margin; without it the repair also keeps slack in hand at ends that
# meet it.
proc repair_hold {margin} {
    if {[flow_hooks_on]} {
        hook_repair_hold $margin
    } else {
        repair_timing -hold -hold_margin $margin
    }
}

# With FLOW_SDC_ON_WIRES set, a stage reads the constraints again once the
# parasitics are estimated, so that the port delays take their reference
# register from the clock's arrival on wires, as sign-off does. Without
# it the reference stays the one picked when the stage read them.
proc sdc_on_wires {} {
    expr {[info exists ::env(FLOW_SDC_ON_WIRES)] && $::env(FLOW_SDC_ON_WIRES) ne ""}
}
