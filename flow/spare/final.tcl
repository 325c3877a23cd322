source flow/spare/common.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_level 4_route
set block [ord::get_db_block]

# cells against the released layout
set released {}
foreach name [read_lines $::env(FLOW_BUILD)/released_cells.txt] { dict set released $name 1 }
set counts [dict create function 0 spare 0 tie 0 decap 0 fill 0 tap 0 macro 0]
set kept 0
set file [open $::env(FLOW_BUILD)/spares.csv w]
puts $file "instance,cell,x_um,y_um"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $released $name]} { incr kept }
    if {[is_spare $inst]} {
        set class [expr {[string match spare_*_tie_* $name] ? "tie" : "spare"}]
        lassign [$inst getLocation] x y
        puts $file [format "%s,%s,%.3f,%.3f" $name [$master getName] [um $x] [um $y]]
    } elseif {[$master isBlock]} {
        set class macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set class tap
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set class [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}]
    } else {
        set class function
    }
    dict incr counts $class
}
close $file
if {$kept != [dict size $released]} {
    error "final: [expr {[dict size $released] - $kept}] released cells are missing"
}
puts "final: [join [lmap {class count} $counts { list $class $count }] {, }]"

# groups by region: at the top the strips and the spine, in the bank the
# band of logic and the channels beside the register files
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set macro_west [tcl::mathfunc::min {*}[lmap box $macros { $box xMin }]]
set macro_east [tcl::mathfunc::max {*}[lmap box $macros { $box xMax }]]
set macro_south [tcl::mathfunc::min {*}[lmap box $macros { $box yMin }]]
set macro_north [tcl::mathfunc::max {*}[lmap box $macros { $box yMax }]]
set regions {}
dict for {group cells} [groups] {
    lassign [center [lindex $cells 0]] x y
    if {[llength $macros] == 8} {
        set region [expr {$x < $macro_west ? "west strip" : $x > $macro_east ? "east strip" : $y < $macro_south ? "south strip" : "spine"}]
    } else {
        set region [expr {$y >= $macro_south && $y <= $macro_north ? "beside the register files" : "band of logic"}]
    }
    dict incr regions $region
}
puts "final: groups by region: [join [lmap {region count} $regions { list $region $count }] {, }]"

# the routed level as handed on
check_placement
check_supplies
save_stage final
write_verilog $::env(FLOW_BUILD)/final.v
