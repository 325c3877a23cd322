# Static drop of the bank at the typical corner, fed at its M6 pins,
# before the workload's activity is known: every net toggles 0.2 times a
# cycle, inputs 0.5, and each register file draws its power from the
# specification. The placed bank has estimated wires, the routed one its
# extracted parasitics.
source $::env(FLOW_COMMON)/views.tcl
read_lef $::env(FLOW_TECH_LEF)
foreach lef [env_list FLOW_CELL_LEFS] { read_lef $lef }
foreach lef [env_list FLOW_MACRO_LEFS] { read_lef $lef }
foreach lib [env_list FLOW_VIEW_LIBS] { read_liberty $lib }
foreach lib [env_list FLOW_MACRO_LIBS] { read_liberty $lib }
read_db $::env(FLOW_BUILD)/$::env(FLOW_STAGE).odb
set ::clock_tree_built [expr {$::env(FLOW_WIRES) eq "routed"}]
read_constraints
if {$::clock_tree_built} {
    read_spef $::env(FLOW_BUILD)/$::env(FLOW_STAGE).spef
} else {
    estimate_parasitics -placement
}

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
