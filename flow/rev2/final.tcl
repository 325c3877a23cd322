source flow/rev2/common.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_level 2_route
set block [ord::get_db_block]

# spares as handed on, with those that revision 2 took
set used {}
foreach row [table_rows $::env(REV2_TABLE)] {
    if {[string match spare_* [dict get $row instance]]} { dict set used [dict get $row instance] "revision 2" }
}
set ties {}
foreach row [table_rows $::env(REV2_TABLE)] {
    set net [$block findNet [dict get $row to_net]]
    if {$net eq "NULL" || ![regexp {^spare_\d+_(lo|hi)\d+$} [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set ties [[$iterm getInst] getName] "revision 2 tie net" }
    }
}
set file [open $::env(FLOW_BUILD)/spares.csv w]
puts $file "instance,cell,x_um,y_um,used"
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    lassign [$inst getLocation] x y
    set unit [$block getDbUnitsPerMicron]
    set taken [expr {[dict exists $used $name] ? [dict get $used $name] : [dict exists $ties $name] ? [dict get $ties $name] : ""}]
    puts $file [format "%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] [expr {double($x) / $unit}] \
        [expr {double($y) / $unit}] $taken]
    if {[dict exists $used $name]} { incr count }
}
close $file
if {$count != [dict size $used]} { error "final: [dict size $used] spares in the table, $count in the layout" }
puts "final: [dict size $used] spares used, [dict size $ties] group tie nets given new loads"

check_placement
check_supplies
save_stage final
write_verilog $::env(FLOW_BUILD)/final.v
