read_lef $::env(FLOW_TECH_LEF)
foreach lef [regexp -all -inline {\S+} $::env(FLOW_CELL_LEFS)] { read_lef $lef }
foreach lef [regexp -all -inline {\S+} $::env(FLOW_MACRO_LEFS)] { read_lef $lef }
read_def $::env(FLOW_BUILD)/$::env(FLOW_STAGE).def

# cells, macros and pins, without the straps
set options {}
foreach layer {M1 M2 M3 M4 M5 M6} { lappend options -display_option [list Layers/$layer false] }
save_image -width 900 {*}$options $::env(FLOW_BUILD)/$::env(FLOW_STAGE).png
exit
