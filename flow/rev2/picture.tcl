read_lef $::env(FLOW_TECH_LEF)
foreach lef [regexp -all -inline {\S+} $::env(FLOW_CELL_LEFS)] { read_lef $lef }
foreach lef [regexp -all -inline {\S+} $::env(FLOW_MACRO_LEFS)] { read_lef $lef }
read_def $::env(FLOW_BUILD)/final.def
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# the changed nets and the box around them
set file [open $::env(FLOW_BUILD)/changed_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set xs {}
set ys {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "picture: no net $name" }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set margin [expr {4 * $unit}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($unit)}] \
               [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($unit)}] \
               [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($unit)}] \
               [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($unit)}]]
puts "picture: changed nets within [join [lmap value $area { format %.1f $value }] { }] um"

set options {}
foreach layer [regexp -all -inline {\S+} $::env(FLOW_HIDDEN_LAYERS)] { lappend options -display_option [list Layers/$layer false] }

# Highlights are drawn only in a GUI session, so the images are saved from
# one that shows no window: the whole level, then the changed region.
gui::show {
    foreach name $names { select -type Net -name $name -highlight 0 }
    save_image -width $::env(FLOW_PICTURE_WIDTH) {*}$options -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} $::env(FLOW_PICTURE)
    save_image -area $area -width $::env(FLOW_PICTURE_WIDTH) -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} $::env(FLOW_PICTURE_ZOOM)
    gui::hide
} false
exit
