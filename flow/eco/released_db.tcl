source $::env(FLOW_COMMON)/views.tcl

# The released layout as the sign-off command's frozen check reads its
# start. The router's own database has a newer schema than the command
# reads, so the released DEF is loaded here and written back unchanged.
read_lef $::env(FLOW_TECH_LEF)
foreach lef [env_list FLOW_CELL_LEFS] { read_lef $lef }
foreach lef [env_list FLOW_MACRO_LEFS] { read_lef $lef }
read_def $::env(FLOW_DEF)
write_db $::env(FLOW_ODB_OUT)
