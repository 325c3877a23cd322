set options [dict create -blackbox {} -dont_use {} -define {} -sdc_dir {} -threads 8]
foreach {key value} $argv {
    if {![string match -* $key]} { error "synth.tcl: '$key' is no option" }
    dict set options $key $value
}
foreach key {-top -out -sdc -libs -files} {
    if {![dict exists $options $key]} { error "synth.tcl: $key is missing" }
}
set out [dict get $options -out]
file mkdir $out

# libraries, cells first so that they set the units
set_thread_count [dict get $options -threads]
read_liberty {*}[dict get $options -libs]
set_dont_use -quiet [dict get $options -dont_use]

# design
set read_options [list -top [dict get $options -top]]
foreach module [dict get $options -blackbox] { lappend read_options -blackbox $module }
foreach define [dict get $options -define] { lappend read_options -define $define }
read_rtl {*}$read_options {*}[dict get $options -files]

# Registers keep their names and their polarity, so that the checks that
# pair registers with the RTL, and the scan swap, find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the main mode
if {[dict get $options -sdc_dir] ne ""} {
    read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]
} else {
    read_sdc [dict get $options -sdc]
}

synthesize -stages $out/stages -removed $out/removed.txt

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
