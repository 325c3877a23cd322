source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/checks.tcl
source flow/eco/common.tcl
read_views
read_db $::env(FLOW_BUILD)/5_repair.odb
set block [ord::get_db_block]

# cells added to and removed from the released bank, fill apart
set released [released_cells]
set fill {}
foreach line [read_lines $::env(FLOW_BUILD)/released_fill.txt] { dict set fill [lindex $line 0] 1 }
set kept {}
set added 0
set fill_added 0
set file [open $::env(FLOW_BUILD)/cells_added.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        dict set kept $name 1
    } elseif {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_added
    } else {
        puts $file "$name [[$inst getMaster] getName]"
        incr added
    }
}
close $file
set removed 0
set fill_removed 0
set file [open $::env(FLOW_BUILD)/cells_removed.txt w]
dict for {name -} $released {
    if {[dict exists $kept $name]} continue
    if {[dict exists $fill $name]} {
        incr fill_removed
    } else {
        puts $file $name
        incr removed
    }
}
close $file
puts "final: $added cells added and $removed released cells removed; fill $fill_added added and $fill_removed removed"

# the routed bank as handed on
check_placement
check_supplies
puts "final: [check_wiring] wiring faults"
save_stage final
write_verilog $::env(FLOW_BUILD)/final.v
