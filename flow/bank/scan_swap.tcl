source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/scan.tcl
read_views
read_db $::env(FLOW_BUILD)/3_pdn.odb
read_constraints

# scan flops
# Synthesis uses only the DFFHQN sizes, whose SDFH twins have the same
# pins plus SE and SI. Any other flop would be left out of the chains.
set twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set swapped [scan_swap $twins scan_en]

set plain {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} { lappend plain [$inst getName] }
}
if {[llength $plain]} { error "scan_swap: [llength $plain] flops have no scan twin, such as [lindex $plain 0]" }
global_connect
puts "scan: $swapped flops swapped to SDFH"

save_stage 4_scan
