# The reference is written without the scan outputs, so the netlist's
# copy turns them into inner wires.

set ports [lassign $argv source target]
set in [open $source]
set text [read $in]
close $in

foreach port $ports {
    if {![regsub "\n(\\s*)output(\\s+\\\[\[^\]\]+\\\])?\\s+$port;" $text "\n\\1wire\\2 $port;" text]} {
        error "drop_outputs.tcl: no output $port in $source"
    }
    if {![regsub "(module\\s+\\S+\\s*\\(\[^;\]*?)\\m$port\\M\\s*,\\s*" $text {\1} text] &&
        ![regsub "(module\\s+\\S+\\s*\\(\[^;\]*?),\\s*\\m$port\\M\\s*\\)" $text "\\1)" text]} {
        error "drop_outputs.tcl: $port is not in the port list of $source"
    }
}

set out [open $target w]
puts -nonewline $out $text
close $out
