# Setup and hold of the score returns at one corner: into the return merge
# registers at the spine's east end, and from them to the east strip.
source $::env(FLOW_TOP)/common.tcl
source $::env(FLOW_COMMON)/views.tcl
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_VIEW_CORNER)
read_corner_views $corner
read_db $::env(FLOW_BUILD)/$stage.odb
set ::clock_tree_built 1
read_spef $::env(FLOW_BUILD)/$stage.$corner.spef
read_constraints

set merge [registers_in u_return_spine.]
set names [lmap inst $merge { string map {\\ {}} [$inst getName] }]
set cells [get_cells $names]
if {[llength $cells] != [llength $merge]} { error "returns: [llength $cells] of [llength $merge] merge registers found" }
foreach {label direction} {into -to out -from} {
    foreach {check kind} {setup max hold min} {
        set paths [find_timing_paths $direction $cells -path_delay $kind -sort_by_slack -group_path_count 1]
        if {![llength $paths]} { error "returns: no $check path $direction the merge registers" }
        set path [lindex $paths 0]
        puts [format "returns %s %s %s: %.1f ps, %s -> %s" $corner $label $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
