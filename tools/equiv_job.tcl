# in/net.v against in/ref.v, beside the job file, with the scan enable
# held low and synthesis's stages as hints

lassign $argv job top libs clock enable
set quoted [lmap lib [regexp -all -inline {\S+} $libs] { string cat ' [file normalize $lib] ' }]
set boxes [expr {[file exists [file dirname $job]/in/ref.v.boxes] ? {, 'in/ref.v.boxes'} : {}}]
set out [open $job w]
puts $out "input_paths:"
puts $out "  - \['in/ref.v'$boxes\]"
puts $out "  - \['in/net.v'$boxes\]"
puts $out "verilog_design1_top: '$top'"
puts $out "verilog_design2_top: '$top'"
puts $out "liberty_files: \[[join $quoted {, }]\]"
puts $out "mode: replace"
puts $out "golden_x: free"
puts $out "coarse_cells: true"
puts $out "clock: \['$clock'\]"
puts $out "constants: {$enable: 0}"
puts $out "hints: \['in/stages'\]"
puts $out "budget_wall_s: 1800"
puts $out "threads: 8"
puts $out "report_json: 'report.json'"
puts $out "log_file: 'eqcheck.log'"
close $out
