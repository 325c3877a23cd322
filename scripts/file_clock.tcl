proc setting {name} {
    if {![info exists ::env($name)]} { error "file_clock: $name is not set" }
    return $::env($name)
}

foreach lib [setting FILE_CLOCK_LIBS] { read_liberty $lib }
read_verilog [setting FILE_CLOCK_NETLIST]
link_design rpe_bank

set ::clock_tree_built 1
read_sdc [setting FILE_CLOCK_SDC]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

set spef [setting FILE_CLOCK_SPEF]
set divider /
set file [open $spef]
while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
}
close $file
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# mean arrival at the registers, as the port budgets count it
puts "file_clock: mean [format %.2f [mean_clock_arrival clk]]"

# each register-file clock pin, midway between early and late
set period [get_property [get_clocks clk] period]
foreach pin [get_pins -hierarchical */*clk] {
    set cell [get_cells -of_objects $pin]
    if {![string match fakeregfile* [get_property $cell ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "INF"} {
        error "file_clock: no clock arrival at [get_full_name $pin]"
    }
    puts "file_clock: pin [get_full_name $pin] [format %.2f [expr {($early + $late) / 2}]]"
}

# the paths that the lead moves: into the files at setup and hold, out of them at setup
proc worst {kind args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "file_clock: no $kind path" }
    set path [lindex $paths 0]
    puts "file_clock: path $kind [format %.2f [expr {[$path slack] * 1e12}]] [get_full_name [$path pin]]"
}
set file_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] -filter "direction == input"]
set data_pins [lmap pin $file_pins { if {[string match *clk [get_full_name $pin]]} continue; set pin }]
set clock_pins [lmap pin $file_pins { if {[string match *clk [get_full_name $pin]]} { set pin } else continue }]
worst write_setup -path_delay max -to $data_pins
worst write_hold -path_delay min -to $data_pins
worst read_setup -path_delay max -from $clock_pins
worst read_hold -path_delay min -from $clock_pins
puts "file_clock: done"
