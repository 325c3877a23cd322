# One corner a session: with several corners loaded, every timing view
# would take the slow clock-to-output.
source $::env(FLOW_COMMON)/views.tcl
read_lef $::env(FLOW_TECH_LEF)
foreach lef [env_list FLOW_CELL_LEFS] { read_lef $lef }
foreach lef [env_list FLOW_MACRO_LEFS] { read_lef $lef }
foreach lib [env_list FLOW_VIEW_LIBS] { read_liberty $lib }
foreach lib [env_list FLOW_MACRO_LIBS] { read_liberty $lib }
read_db $::env(FLOW_BUILD)/$::env(FLOW_STAGE).odb

# The views' SDC leaves out the driving cells, which the timing model
# would otherwise count into every arc from a port.
set ::clock_tree_built 1
set ::env(RPE_SDC_VIEWS) 1
read_constraints
read_spef $::env(FLOW_BUILD)/$::env(FLOW_STAGE).spef
report_clock_latency

set corner $::env(FLOW_VIEW_CORNER)
file mkdir $::env(FLOW_BUILD)/abstract
write_timing_model -library_name rpe_bank_$corner -cell_name rpe_bank $::env(FLOW_BUILD)/abstract/rpe_bank_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_BUILD)/abstract/rpe_bank.lef
}
