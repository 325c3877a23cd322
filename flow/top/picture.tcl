read_lef $::env(FLOW_TECH_LEF)
foreach lef [regexp -all -inline {\S+} $::env(FLOW_CELL_LEFS)] { read_lef $lef }
read_lef $::env(TOP_BANK_LEF)
read_def $::env(FLOW_BUILD)/$::env(FLOW_STAGE).def

# The mesh on M7 to M9 covers the whole block, so it is hidden.
set options {}
foreach layer {M7 M8 M9 V7 V8} { lappend options -display_option [list Layers/$layer false] }
save_image -width 600 {*}$options $::env(FLOW_BUILD)/$::env(FLOW_STAGE).png
exit
