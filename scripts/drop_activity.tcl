# Gives every net named in a table of scripts/drop_activity.py its toggle
# rate per clk cycle and duty, on all of its pins. Nets that the dump
# lacks keep no activity of their own, so a table that covers less than
# 95% of the nets stops the run.
proc read_activity {file} {
    if {![info exists ::activity_pins]} {
        foreach net [get_nets *] {
            set pins [get_pins -quiet -of_objects $net]
            if {[llength $pins]} { dict set ::activity_pins [string map {\\ {}} [get_full_name $net]] $pins }
        }
    }
    set in [open $file]
    if {[gets $in] ne "net\tactivity\tduty"} { error "read_activity: $file is not an activity table" }
    set found 0
    while {[gets $in line] >= 0} {
        if {[llength [set fields [split $line \t]]] != 3} { error "read_activity: cannot read '$line' in $file" }
        lassign $fields name activity duty
        if {![dict exists $::activity_pins $name]} continue
        set_power_activity -pins [dict get $::activity_pins $name] -activity $activity -duty $duty -clock clk
        incr found
    }
    close $in
    set share [expr {100.0 * $found / [dict size $::activity_pins]}]
    if {$share < 95.0} { error "read_activity: $file covers only [format %.1f $share]% of the nets" }
    return $share
}
