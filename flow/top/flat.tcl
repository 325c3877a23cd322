source $::env(FLOW_COMMON)/views.tcl

# The top and its eight banks from their final netlists, at one corner,
# with the top's parasitics and the bank's under every copy. Parasitics
# that name a net or pin the netlists lack, or a loaded net that has none,
# mean that the extraction is older than the netlist, and stop the run.
proc read_flat_design {} {
    foreach lib [env_list FLOW_VIEW_LIBS] { read_liberty $lib }
    read_verilog $::env(TOP_BANK_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design rpe_top

    set banks [get_cells -filter "ref_name == rpe_bank" *]
    if {[llength $banks] != 8} { error "read_flat_design: [llength $banks] copies of rpe_bank, expected 8" }

    with_output_to_variable messages {
        read_spef $::env(TOP_SPEF)
        foreach bank $banks { read_spef -path [get_full_name $bank] $::env(TOP_BANK_SPEF) }
    }
    puts -nonewline $messages
    # A net that crosses into a bank has entries in both files, which add.
    foreach line [split $messages "\n"] {
        if {[regexp {^\[(WARNING|ERROR)} $line] && ![string match "*STA-3280*" $line]} {
            error "read_flat_design: parasitics do not match the netlists: $line"
        }
    }
    with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $listing "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name] || [string match "*annotat*" $name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} continue
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend missing $name
        }
    }
    puts "flat: [llength $missing] loaded drivers without parasitics"
    if {[llength $missing]} {
        error "read_flat_design: no parasitics at [llength $missing] loaded drivers, first [lindex $missing 0]"
    }
}

# The register files have a typical view alone, so their own delays get
# 10% as in the bank's constraints, which the top's constraints leave out.
proc derate_register_files {} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]
}
