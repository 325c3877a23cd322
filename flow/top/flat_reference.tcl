# Flat timing counts the core clock's ports from the register nearest the
# mean clock arrival over the whole engine, whose banks hold nine in ten of
# the registers and are clocked earlier at FF than the top's strips. The
# top alone sees only its own registers. With FLOW_FLAT_REFERENCE naming
# the banks' mean early latency and register count (flow/bank/clock_mean.tcl),
# the ECO stage holds the core clock's inputs to flat timing's reference.
proc flat_reference_on {} {
    expr {[info exists ::env(FLOW_FLAT_REFERENCE)] && $::env(FLOW_FLAT_REFERENCE) ne ""}
}

proc early_rise_fast {pin} {
    with_output_to_variable text { report_arrival -scene fast -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):} $text -> early]} {
        error "flat_reference: no rising clk arrival at [get_full_name $pin]"
    }
    return $early
}

# how much earlier flat timing's reference is clocked than the top's own, at FF
proc flat_reference_offset {} {
    source $::env(FLOW_FLAT_REFERENCE)
    set total 0.0
    set count 0
    foreach register [all_registers -clock clk -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[[$inst getMaster] isBlock]} {
            set pin [get_pins -of_objects $register -filter "name == clk"]
            set arrival [expr {[early_rise_fast $pin] + $bank_clock_early_fast}]
            set total [expr {$total + $bank_clock_registers * $arrival}]
            incr count $bank_clock_registers
        } else {
            set pin [get_pins -of_objects $register -filter "is_clock"]
            set total [expr {$total + [early_rise_fast $pin]}]
            incr count
        }
    }
    set flat [expr {$total / $count}]
    set reference [lindex [at_mean_arrival clk] 3]
    set own [early_rise_fast $reference]
    puts [format "flat reference: %d registers, mean early arrival %.1f ps at FF; the top's reference %s at %.1f ps" \
        $count $flat [get_full_name $reference] $own]
    return [expr {$own - $flat}]
}

proc hold_to_flat_reference {} {
    set offset [flat_reference_offset]
    set inputs [get_ports {desc_valid desc_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$offset}] $inputs
    puts [format "flat reference: core clock inputs held %.1f ps earlier" $offset]
}
