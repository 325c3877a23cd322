# times in ps, capacitance in fF
# modes func, bist and shift by SIGNOFF_MODE, func if unset
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func bist shift}} { error "rpe_top.sdc: unknown mode $mode" }
# Memory BIST runs at the core clock through the ports and crossings of
# functional operation, so bist and func share every constraint.

set data_driver BUFx4_ASAP7_75t_L
set clock_driver BUFx8_ASAP7_75t_L
set port_load 4.0

# clocks
# The core clock is 888.8 ps (1.125 GHz), or the period in ps that a speed
# grade gives in RPE_CORE_PERIOD (800.0 for the 1.25 GHz grade).
# The tester shifts every chain from one 100 MHz source, so in shift mode
# the three clocks are one synchronous group and need no crossing bounds.
set grade_period 888.8
if {[info exists ::env(RPE_CORE_PERIOD)] && $::env(RPE_CORE_PERIOD) ne ""} { set grade_period $::env(RPE_CORE_PERIOD) }
if {![string is double -strict $grade_period] || $grade_period <= 0} { error "rpe_top.sdc: bad core period $grade_period" }
if {$mode eq "shift"} {
    set core_period 10000.0
    set fabric_period 10000.0
    set tap_period 10000.0
} else {
    set core_period $grade_period
    set fabric_period 2000.0
    set tap_period 20000.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
create_clock -name tck -period $tap_period [get_ports tck]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -setup 100 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk tck}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "shift"} {
    # scan shift holds the scan enable and the clock gates' test enable high
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # functional and memory BIST operation never assert the scan or test enables
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# The timing views are written with RPE_SDC_VIEWS set and no driving
# cells, which the model would otherwise count into every arc from a port.
if {![info exists ::env(RPE_SDC_VIEWS)] || !$::env(RPE_SDC_VIEWS)} {
    set_driving_cell -lib_cell $clock_driver -pin Y [get_ports {clk hclk tck}]
    set_driving_cell -lib_cell $data_driver -pin Y [all_inputs -no_clocks]
}
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl

# descriptor stream, west edge
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 400 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_edge -max 355 [get_ports engine_ready]
set_output_delay {*}$core_edge -min 0 [get_ports engine_ready]

# verdict stream, east edge
set_output_delay {*}$core_edge -max 355 [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {verdict_valid verdict_data[*]}]

# AHB-Lite slave, south edge
set fabric_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric_edge -max 1000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# test access port, south edge
# A quarter of the tck period each way. tdo leaves on the falling edge,
# so at the shift clock's 10 ns it has the half period less this quarter.
set tap_edge [at_mean_arrival tck]
set_input_delay {*}$tap_edge -max [expr {0.25 * $tap_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_edge -max [expr {0.25 * $tap_period}] [get_ports tdo]
set_output_delay {*}$tap_edge -min 0 [get_ports tdo]

# scan chains, south edge
# A fifth of the chain's clock period each way, in every mode: 2 ns at the
# shift clock, and short enough at the mission clocks for the unconditional
# SI setup arcs of the scan flops, which stay live with scan_en held low.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_edge -max [expr {0.2 * $core_period}] $core_chains
set_input_delay {*}$core_edge -min 0 $core_chains
set_output_delay {*}$core_edge -max [expr {0.2 * $core_period}] $core_chain_ends
set_output_delay {*}$core_edge -min 0 $core_chain_ends
set_input_delay {*}$fabric_edge -max [expr {0.2 * $fabric_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric_edge -max [expr {0.2 * $fabric_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[4]}]

# asynchronous resets
# rst_n is asynchronous and enters only the two-flop synchronizer, so it gets a bound of
# one core period instead of a budget, and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# trst_n clears the TAP controller directly while tck may be stopped; the bound keeps its
# release within a quarter of a tck period of every TAP flop, and hold is not checked.
set_max_delay -ignore_clock_latency 5000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# crossings between clk, hclk and tck
if {$mode eq "shift"} {
    # While shifting, scan_en holds every scan flop on SI and no chain
    # changes clock, so data that crosses from hclk or tck into the D pin
    # of a clk flop is never captured. The three trees are not balanced
    # against each other, so hold is not checked across them.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
    # The same holds from clk into the hclk flops, and the tck flops of
    # the test access port are out of the chains and unused while shifting.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
} else {
    # Configuration, counters and status cross by handshakes and two-flop synchronizers.
    # Each crossing is bounded by the faster clock's period so that the held data settles
    # before the synchronized strobe; hold is meaningless between asynchronous clocks.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
    # the transfer register and its request, fabric to core, as above
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    # the BIST run bit, synchronized into the core, as above
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
    # BIST status captured by the MBIST_STATUS register, as above
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}
