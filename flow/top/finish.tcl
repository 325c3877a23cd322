source $::env(FLOW_TOP)/common.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_TOP)/chains.tcl
read_top_views
read_db $::env(FLOW_BUILD)/9_eco.odb

# chains, whole from port to port
foreach chain {0 1 2 3 4} {
    set counts [trace_chain $chain]
    puts "scan: chain $chain runs through [dict get $counts flops] flops, [dict get $counts latches] lockup latches and [dict get $counts banks] banks"
}

# fill
# Fillers come in every threshold flavour, so that each gap can take
# the implant of its neighbours.
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R}
global_connect
check_placement
check_supplies

save_stage final
write_verilog $::env(FLOW_BUILD)/final.v
