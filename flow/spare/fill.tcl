source flow/spare/common.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_level 2_ties

# Decap goes into every gap that it fits, and fillers close the rest. The
# fill is placed before the detailed route, so that the tie nets are routed
# around the decap cells' M1 shapes. Signal routing starts at M2, so no
# released wire meets them.
filler_placement [concat [env_list SPARE_DECAP] [env_list SPARE_FILL]]
global_connect
check_placement
check_supplies

save_stage 3_fill
