proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "coupling: $name is not set" }
    return $::env($name)
}

# cells, bank view and netlist
foreach lib [setting COUPLING_LIBS] { read_liberty $lib }
read_verilog [setting COUPLING_NETLIST]
link_design rpe_top

# The constraints place the port delays at the mean clock arrival, which
# needs the extracted wires, so the parasitics come first.
read_spef [setting COUPLING_SPEF]
set ::clock_tree_built 1
source [setting COUPLING_SDC]

# driver, slew and capacitance of every listed net
set in [open [setting COUPLING_NETS]]
set out [open [setting COUPLING_DRIVERS] w]
puts $out [join {net driver cell slew_rise slew_fall pin_cap wire_cap} \t]
while {[gets $in name] >= 0} {
    set net [get_nets -quiet $name]
    if {![llength $net]} { error "coupling: no net $name in the netlist" }
    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $pins] + [llength $ports] != 1} { error "coupling: net $name has [llength $pins] driver pins and [llength $ports] input ports" }
    if {[llength $pins]} {
        set driver $pins
        set cell [get_property [get_cells -of_objects $pins] ref_name]
        set driver_name [get_full_name $pins]
    } else {
        set driver $ports
        set cell port
        set driver_name [get_full_name $ports]
    }
    set rise [get_property $driver slew_max_rise]
    set fall [get_property $driver slew_max_fall]
    # the body runs inside the redirect's own proc, so the name goes in as a word
    with_output_to_variable listing [list report_net -digits 5 $name]
    # a range prints as min-max, a single value alone
    if {![regexp {Pin capacitance: (?:[0-9.e+]+-)?([0-9.e+]+)\n} $listing -> pin_cap]} { set pin_cap 0 }
    if {![regexp {Wire capacitance: (?:[0-9.e+]+-)?([0-9.e+]+)\n} $listing -> wire_cap]} { error "coupling: no wire capacitance for $name" }
    puts $out [join [list $name $driver_name $cell $rise $fall $pin_cap $wire_cap] \t]
}
close $in
close $out
puts "coupling: drivers written"
