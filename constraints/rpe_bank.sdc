# Modes func, bist and shift, picked by SIGNOFF_MODE (func if unset).
# Units are ps and fF.

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func bist shift}} { error "rpe_bank.sdc: unknown mode $mode" }

# core clock: 888.8 ps (1.125 GHz), or the period in ps that a speed grade
# gives in RPE_CORE_PERIOD (800.0 for the 1.25 GHz grade)
# Memory BIST runs at the core clock, so bist is timed as func is.
set core_period 888.8
if {[info exists ::env(RPE_CORE_PERIOD)] && $::env(RPE_CORE_PERIOD) ne ""} { set core_period $::env(RPE_CORE_PERIOD) }
if {![string is double -strict $core_period] || $core_period <= 0} { error "rpe_bank.sdc: bad core period $core_period" }
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period $core_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# test controls
# The clock gates pass every edge while test_mode is high, and scan_en
# picks the shift path, so each mode holds both at its own values.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view alone, so their own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads at the ports
# The bank's timing views are written with RPE_SDC_VIEWS set and no
# driving cells, which the model would otherwise count into every arc.
set data_inputs [get_ports {rst_n cfg_bank_id* req_* bist_start test_mode scan_en scan_in*}]
set data_outputs [get_ports {rsp_* bist_busy bist_done bist_fail* scan_out*}]
if {![info exists ::env(RPE_SDC_VIEWS)] || !$::env(RPE_SDC_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
}
set_load 4.0 $data_outputs

# requests, controls and returns at the spine edge
# Every port meets a register next to its pin, so the spine keeps 60% of
# the cycle, for up to 200 um of wire, and the bank 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max [expr {0.60 * $period}]
set output_max [expr {0.60 * $period}]
set_input_delay {*}$outside -max $input_max $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $output_max $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
