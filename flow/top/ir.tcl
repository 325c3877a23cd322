source $::env(FLOW_TOP)/common.tcl
read_corner_views typical
read_db $::env(FLOW_ODB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(FLOW_SPEF)
set out $::env(FLOW_OUT)
set scale $::env(FLOW_POWER_SCALE)

# The kit's views give M8 and M9 no resistance, and the solver stops
# without one. Sign-off takes 0.4 ohm a square on both, a little above
# the extraction rules, and so does this analysis.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# power of the top's own cells under the flood, scaled
source scripts/drop_activity.tcl
set share [read_activity $::env(FLOW_ACTIVITY)/top.tsv]
set top_w 0.0
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "rpe_bank"} continue
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set top_w [expr {$top_w + $watts}]
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$scale * $watts}]
}

# bank power, flooded and not, from the bank's own analysis
set cases [open $::env(FLOW_BANK_CASES)]
while {[gets $cases line] >= 0} {
    lassign $line case copy milliwatts
    set bank_mw($case) $milliwatts
}
close $cases
set summary [open $out/power.txt w]
puts $summary [format "top_cells_mw %.3f\nnets_pct %.1f\nflooded_mw %.3f\nunflooded_mw %.3f\nscale %s" \
    [expr {1000 * $top_w}] $share $bank_mw(flooded) $bank_mw(unflooded) $scale]
close $summary

# sources
# Every bump feeds the M9 straps of its net under its pad, at the points
# that the grid stage wrote.
set supply 0.7
set bumps [open $::env(FLOW_BUMPS)]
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
}

# places of the copies, for the maps
set places [open $out/places.tsv w]
puts $places "copy\tx_um\ty_um\torient\twidth_um\theight_um"
foreach bank [banks] {
    regexp {\[(\d+)\\?\]} [$bank getName] -> index
    set box [$bank getBBox]
    puts $places [join [list $index [um [$box xMin]] [um [$box yMin]] [$bank getOrient] \
        [um [$box getDX]] [um [$box getDY]]] \t]
}
close $places

# one run per flooded copy
# The solver gives one voltage for a copy's supply pin, which joins all of
# its M6 straps. Each run keeps those and the worst of the top's own cells,
# and the voltage file is dropped for its size.
set drops [open $out/drops.tsv w]
puts $drops "flooded\tnet\tinstance\tx_um\ty_um\tdrop_v"
foreach flooded [banks] {
    regexp {\[(\d+)\\?\]} [$flooded getName] -> run
    foreach bank [banks] {
        set milliwatts [expr {$bank eq $flooded ? $bank_mw(flooded) : $bank_mw(unflooded)}]
        set_pdnsim_inst_power -inst [$bank getName] -power [expr {$scale * $milliwatts / 1000}]
    }
    foreach net {VDD VSS} {
        set voltages $out/run$run.$net.csv
        analyze_power_grid -net $net -vsrc $out/$net.sources.csv -voltage_file $voltages
        set in [open $voltages]
        gets $in
        set worst {}
        set worst_drop -1
        while {[gets $in line] >= 0} {
            lassign [split $line ,] name terminal layer x y volts
            set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
            set name [string map {\\ {}} $name]
            if {[regexp {^g_bank\[\d+\]\.u_bank$} $name]} {
                puts $drops [join [list $run $net $name $x $y $drop] \t]
            } elseif {$drop > $worst_drop} {
                set worst_drop $drop
                set worst [list $run $net $name $x $y $drop]
            }
        }
        close $in
        puts $drops [join $worst \t]
        file delete $voltages
    }
}
close $drops
