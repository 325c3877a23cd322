source $::env(FLOW_TOP)/common.tcl
source $::env(FLOW_COMMON)/scan.tcl
read_top_views
read_db $::env(FLOW_BUILD)/3_grid.odb
read_constraints

# scan flops
# The flops of the test access port stay plain. Ten of them are cleared
# by trst_n, which no scan flop can take, and the rest shift on tck, the
# clock that the tester uses to reach the port itself, so no chain needs
# a third clock.
set twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set swapped [scan_swap $twins scan_en {^u_ctrl\.u_tap\.}]

# Every flop left plain must be a tck flop, and every tck flop plain.
set tap_flops [lsort [lmap cell [all_registers -clock tck -cells] { get_full_name $cell }]]
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm SE] ne "NULL"} continue
    if {[string match ICG* [$master getName]]} continue
    lappend plain [string map {\\ {}} [$inst getName]]
}
if {[lsort $plain] ne $tap_flops} {
    error "scan_swap: the plain flops are not exactly the [llength $tap_flops] tck flops"
}
foreach clock {clk hclk} {
    if {[llength [all_registers -fall_clock $clock -cells]]} { error "scan_swap: $clock has falling-edge flops" }
}
global_connect
puts "scan: $swapped flops swapped to SDFH, [llength $tap_flops] tck flops left out"

save_stage 4_scan
