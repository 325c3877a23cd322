# The kit's register-file views carry 1.345 pJ on each clock edge of rclk
# and wclk, a placeholder that would swamp the bank's power. The copy drops
# those two internal_power groups; sign-off adds the macros' own power.

lassign $argv source target
set in [open $source]
set text [read $in]
close $in

set out {}
set inside_clock_pin 0
set skipping 0
set depth 0
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*(rclk|wclk)\s*\)} $line]} { set inside_clock_pin 1 }
    if {$inside_clock_pin && !$skipping && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
        set skipping 1
        set depth 0
    }
    if {$skipping} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            set skipping 0
            set inside_clock_pin 0
            incr dropped
        }
        continue
    }
    lappend out $line
}
if {$dropped != 2} { error "sram_view.tcl: $source has $dropped clock-pin power groups, not 2" }

file mkdir [file dirname $target]
set handle [open $target.tmp w]
puts -nonewline $handle [join $out \n]
close $handle
file rename -force $target.tmp $target
