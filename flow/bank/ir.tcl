# Static drop of the bank at the typical corner, fed at its M6 pins.
source $::env(FLOW_COMMON)/views.tcl
read_lef $::env(FLOW_TECH_LEF)
foreach lef [env_list FLOW_CELL_LEFS] { read_lef $lef }
foreach lef [env_list FLOW_MACRO_LEFS] { read_lef $lef }
foreach lib [env_list FLOW_VIEW_LIBS] { read_liberty $lib }
foreach lib [env_list FLOW_MACRO_LIBS] { read_liberty $lib }
if {[info exists ::env(FLOW_ODB)]} {
    read_db $::env(FLOW_ODB)
} else {
    read_db $::env(FLOW_BUILD)/$::env(FLOW_STAGE).odb
}
set ::clock_tree_built [expr {$::env(FLOW_WIRES) eq "routed"}]
read_constraints
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} elseif {$::clock_tree_built} {
    read_spef $::env(FLOW_BUILD)/$::env(FLOW_STAGE).spef
} else {
    estimate_parasitics -placement
}

# Without the workload's activity, every net toggles 0.2 times a cycle,
# inputs 0.5, and each register file draws its full specified power.
if {![info exists ::env(FLOW_ACTIVITY)]} {
    set_power_activity -global -activity 0.2
    set_power_activity -input -activity 0.5
    report_power
    foreach {master watts} $::env(FLOW_MACRO_POWER) {
        foreach inst [get_cells -filter "ref_name == $master"] {
            set_pdnsim_inst_power -inst [get_full_name $inst] -power $watts
        }
    }
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(FLOW_BUILD)/$::env(FLOW_STAGE)_$net.csv
    }
    exit
}

# workload activity
source scripts/drop_activity.tcl
set out $::env(FLOW_OUT)

# power of every cell of a copy, in watts: the register files get their
# specified power in proportion to their accesses, a read and a write
# counting half each, on top of what their views give
set macro_power [dict create {*}$::env(FLOW_MACRO_POWER)]
proc copy_power {} {
    global macro_power
    set powers {}
    foreach inst [get_cells *] {
        set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
        set master [get_property $inst ref_name]
        set access 0.0
        if {[dict exists $macro_power $master]} {
            set name [get_full_name $inst]
            set reads [lindex [get_property [get_pins $name/ren_in] activity] 1]
            set writes [lindex [get_property [get_pins $name/wen_in] activity] 1]
            set access [expr {($reads + $writes) / 2.0}]
            set watts [expr {$watts + $access * [dict get $macro_power $master]}]
        }
        lappend powers [list [get_full_name $inst] $master $watts $access]
    }
    return $powers
}

# power of each copy under the flood
# The flood lands on one copy, which draws the most by far. The other
# copies all stand for the unflooded ones, at the highest of their powers.
set table [open $out/bank_power.tsv w]
puts $table "copy\tnets_pct\tcells_mw\tmacro_views_mw\tmacro_spec_mw\ttotal_mw"
set totals {}
foreach file [lsort [glob $::env(FLOW_ACTIVITY)/bank*.tsv]] {
    regexp {bank(\d+)\.tsv$} $file -> copy
    set share [read_activity $file]
    set cells 0.0
    set views 0.0
    set spec 0.0
    set powers [copy_power]
    foreach row $powers {
        lassign $row name master watts access
        if {[dict exists $macro_power $master]} {
            set extra [expr {$access * [dict get $macro_power $master]}]
            set spec [expr {$spec + $extra}]
            set views [expr {$views + $watts - $extra}]
        } else {
            set cells [expr {$cells + $watts}]
        }
    }
    set total [expr {1000 * ($cells + $views + $spec)}]
    puts $table [format "%s\t%.1f\t%.3f\t%.3f\t%.3f\t%.3f" $copy $share [expr {1000 * $cells}] \
        [expr {1000 * $views}] [expr {1000 * $spec}] $total]
    dict set totals $copy $total
    dict set copy_powers $copy $powers
}
close $table
set ranked [lsort -real -decreasing -stride 2 -index 1 $totals]
if {[llength $ranked] < 4} { error "ir: activity for fewer than two copies" }
lassign $ranked flooded flooded_mw quiet_copy quiet_mw
if {$flooded_mw < 2 * $quiet_mw} {
    error "ir: no copy stands out as flooded ($flooded at $flooded_mw mW, $quiet_copy at $quiet_mw mW)"
}
set flooded_powers [dict get $copy_powers $flooded]
set quiet_powers [dict get $copy_powers $quiet_copy]

# register file outlines, for the maps
set boxes [open $out/bank_macros.tsv w]
puts $boxes "instance\tx0_um\ty0_um\tx1_um\ty1_um"
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $boxes [join [list [string map {\\ {}} [$inst getName]] [expr {[$box xMin] / double($units)}] \
        [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]] \t]
}
close $boxes

# drop at the flooded power and at the highest of the others, scaled
set scale $::env(FLOW_POWER_SCALE)
foreach {case powers} [list flooded $flooded_powers unflooded $quiet_powers] {
    set file [open $out/bank_${case}_instances.tsv w]
    puts $file "instance\tcell\tpower_w\taccess"
    foreach row $powers {
        lassign $row name master watts access
        puts $file [join [list $name $master $watts $access] \t]
        set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
    }
    close $file
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -source_type STRAPS -voltage_file $out/bank_${case}_$net.csv
    }
}
set cases [open $out/bank_cases.txt w]
puts $cases [format "flooded %s %.3f\nunflooded %s %.3f" $flooded $flooded_mw $quiet_copy $quiet_mw]
close $cases
