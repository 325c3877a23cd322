source $::env(FLOW_COMMON)/views.tcl

# The port budgets count from the register nearest the mean clock arrival
# at every corner, so the level is loaded at the slow and the fast corner
# with its parasitics before the constraints are read.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [env_list FLOW_SDC_LIBS_[string toupper $corner]] { read_liberty -corner $corner $lib }
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_DESIGN)
foreach corner {slow fast} { read_spef -corner $corner $::env(FLOW_SPEF) }

set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(FLOW_SDC) }
puts -nonewline $messages
foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} { error "write_sdc: $::env(FLOW_SDC), mode $::env(SIGNOFF_MODE): $line" }
}

set out $::env(FLOW_SDC_OUT)
write_sdc -digits 6 $out.tmp

# The driving cells name the slow corner's library. Without the name,
# each corner finds the cell in its own.
set file [open $out.tmp]
set text [read $file]
close $file
file delete $out.tmp
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $out w]
puts $file "# $::env(FLOW_DESIGN), mode $::env(SIGNOFF_MODE), times in ps and capacitance in fF"
puts -nonewline $file $text
close $file
