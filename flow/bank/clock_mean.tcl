# The mean early clock arrival at the bank's registers at FF, on its
# extracted wires, counted from the first buffer of its tree, and their
# number. The top's ECO stage adds the bank copies to its own registers
# with these to find the reference that flat timing takes.
source $::env(FLOW_COMMON)/views.tcl
read_lef $::env(FLOW_TECH_LEF)
foreach lef [env_list FLOW_CELL_LEFS] { read_lef $lef }
foreach lef [env_list FLOW_MACRO_LEFS] { read_lef $lef }
foreach lib [env_list FLOW_LIBS_FAST] { read_liberty $lib }
foreach lib [env_list FLOW_MACRO_LIBS] { read_liberty $lib }
read_db $::env(FLOW_BUILD)/final.odb
read_spef $::env(FLOW_BUILD)/final.spef
set ::clock_tree_built 1
read_constraints

proc early_rise {pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):} $text -> early]} { error "clock_mean: no rising clock arrival at [get_full_name $pin]" }
    return $early
}

set root [get_pins -of_objects [get_nets clk] -filter "direction == input"]
if {[llength $root] != 1} { error "clock_mean: the clock port drives [llength $root] pins, not one tree" }
set start [early_rise $root]

set total 0.0
set registers 0
foreach register [all_registers -clock clk -edge_triggered] {
    if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} continue
    set pin [get_pins -of_objects $register -filter "is_clock"]
    set total [expr {$total + [early_rise $pin] - $start}]
    incr registers
}
if {$registers == 0} { error "clock_mean: no clocked registers" }
set mean [expr {$total / $registers}]

set file [open $::env(FLOW_BUILD)/clock_mean.tcl w]
puts $file "set bank_clock_early_fast $mean"
puts $file "set bank_clock_registers $registers"
close $file
puts [format "clock_mean: %d registers, mean early arrival %.1f ps after %s at FF" $registers $mean [get_full_name $root]]
