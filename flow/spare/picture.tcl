read_lef $::env(FLOW_TECH_LEF)
foreach lef [regexp -all -inline {\S+} $::env(FLOW_CELL_LEFS)] { read_lef $lef }
foreach lef [regexp -all -inline {\S+} $::env(FLOW_MACRO_LEFS)] { read_lef $lef }
read_def $::env(FLOW_BUILD)/final.def

# extent of each group
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    lappend xs($group) [$box xMin] [$box xMax]
    lappend ys($group) [$box yMin] [$box yMax]
}
if {![array size xs]} { error "picture: no spare cells in $::env(FLOW_BUILD)/final.def" }
set unit [expr {2.0 * [$block getDbUnitsPerMicron]}]

set options {}
foreach layer [regexp -all -inline {\S+} $::env(FLOW_HIDDEN_LAYERS)] { lappend options -display_option [list Layers/$layer false] }

# A group of the top is a few pixels wide at this size, so each group
# also gets a ring on its middle. Highlights and marks are drawn only in a
# GUI session, so the image is saved from one that shows no window.
gui::show {
    select -type Inst -name spare_* -highlight 0
    foreach group [array names xs] {
        set x [expr {([tcl::mathfunc::min {*}$xs($group)] + [tcl::mathfunc::max {*}$xs($group)]) / $unit}]
        set y [expr {([tcl::mathfunc::min {*}$ys($group)] + [tcl::mathfunc::max {*}$ys($group)]) / $unit}]
        gui::add_label $x $y \u25cb center white 22
    }
    save_image -width $::env(FLOW_PICTURE_WIDTH) {*}$options $::env(FLOW_PICTURE)
    gui::hide
} false
exit
