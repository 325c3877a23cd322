source $::env(FLOW_COMMON)/views.tcl
read_views
read_db $::env(FLOW_BUILD)/$::env(FLOW_STAGE).odb
set ::clock_tree_built $::env(FLOW_TREE)
read_constraints

switch $::env(FLOW_WIRES) {
    placement { estimate_parasitics -placement }
    routed { extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing }
}

# the way choice of each level with ways: the loop through the written
# entry's new scores, and the rivals formed from the view-stage sums
foreach level {u_level24 u_level16} {
    foreach {label from} [list loop "$level.update_scores* $level.view_previous_shift*" \
                              rivals "$level.g_way_choice.view_sum* $level.g_way_choice.view_ok*"] {
        set paths [find_timing_paths -from [get_cells $from] -to [get_cells $level.update_way*] -path_delay max \
            -sort_by_slack -group_path_count 1]
        if {![llength $paths]} { error "loop_paths: no path from $from to $level.update_way" }
        set path [lindex $paths 0]
        puts [format "%s %s: slack %.1f ps, %d path points, from %s" $level $label \
            [get_property $path slack] [llength [get_property $path points]] \
            [get_full_name [get_property $path startpoint]]]
    }
}
