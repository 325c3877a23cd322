source $::env(FLOW_TOP)/common.tcl
read_top_views
read_db $::env(FLOW_BUILD)/$::env(FLOW_STAGE).odb
read_constraints
set out $::env(FLOW_BUILD)/ir

# The kit's views give M8 and M9 no resistance, and the solver stops
# without one. Sign-off takes 0.4 ohm a square on both, a little above
# the extraction rules, and so does this estimate.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# power at peak
# The plan's peak is 3.8 W/mm2 over the block. The register files take
# their own figures, and the rest is logic, shared out by cell count
# between the banks' and the top's cells.
set peak_density 3.8e-6
set bank_cells 22000
set sram_mw [expr {6 * 4.0 + 1.5}]
set block [ord::get_db_block]
set die_area [expr {[um [[$block getDieArea] dx]] * [um [[$block getDieArea] dy]]}]
set top_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    lappend top_cells $inst
}
set total_mw [expr {$peak_density * $die_area * 1000}]
set logic_mw [expr {$total_mw - 8 * $sram_mw}]
set cell_mw [expr {$logic_mw / (8 * $bank_cells + [llength $top_cells])}]
set bank_mw [expr {$sram_mw + $bank_cells * $cell_mw}]
foreach bank [banks] {
    set_pdnsim_inst_power -inst [$bank getName] -power [expr {$bank_mw / 1000}]
}
foreach inst $top_cells {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_mw / 1000}]
}
set summary [open $out/power.txt w]
puts $summary [format "block_mw %.2f\nbank_mw %.2f\ncell_uw %.4f\ntop_cells %d\ntop_mw %.2f\ndie_area_um2 %.1f" \
    $total_mw $bank_mw [expr {$cell_mw * 1000}] [llength $top_cells] \
    [expr {$cell_mw * [llength $top_cells]}] $die_area]
close $summary

# sources
# Every bump feeds the M9 straps of its net under its pad, at the points
# that the grid stage wrote.
set supply 0.7
set bumps [open $::env(FLOW_BUILD)/3_bumps.csv]
gets $bumps
set sources {VDD {} VSS {}}
while {[gets $bumps line] >= 0} {
    lassign [split $line ,] net bump_x bump_y layer x y
    dict lappend sources $net [format "%s,%s,1.0,%s" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
}
close $bumps

foreach net {VDD VSS} {
    set file [open $out/$net.sources.csv w]
    puts $file [join [dict get $sources $net] \n]
    close $file
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net -corner slow -vsrc $out/$net.sources.csv \
        -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
}
