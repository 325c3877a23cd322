# One corner a session: with several corners loaded, the fast view would
# take the slow clock-to-output and hide hold misses at the carrier.
source $::env(FLOW_TOP)/flat.tcl
read_flat_design

# The constraints leave out the driving cells, which the model would
# otherwise count into every arc from a port.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
derate_register_files

write_timing_model -library_name $::env(FLOW_VIEW_LIBRARY) -cell_name rpe_top $::env(FLOW_VIEW_OUT)
