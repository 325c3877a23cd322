# Parasitics of a routed stage, for the stages and views that follow.
# This session writes no database: extraction drops the router's patches.
source $::env(FLOW_COMMON)/views.tcl
read_views
read_db $::env(FLOW_BUILD)/$::env(FLOW_STAGE).odb
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $::env(FLOW_BUILD)/$::env(FLOW_STAGE).spef
