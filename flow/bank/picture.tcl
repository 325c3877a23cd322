read_lef $::env(FLOW_TECH_LEF)
foreach lef [regexp -all -inline {\S+} $::env(FLOW_CELL_LEFS)] { read_lef $lef }
foreach lef [regexp -all -inline {\S+} $::env(FLOW_MACRO_LEFS)] { read_lef $lef }
read_def $::env(FLOW_BUILD)/$::env(FLOW_STAGE).def

# cells, macros and the layers that are not hidden
set options {}
foreach layer [regexp -all -inline {\S+} $::env(FLOW_HIDDEN_LAYERS)] { lappend options -display_option [list Layers/$layer false] }
save_image -width 400 {*}$options $::env(FLOW_BUILD)/$::env(FLOW_STAGE).png
exit
