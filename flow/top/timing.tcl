set report $::env(FLOW_BUILD)/$stage.timing.txt

proc registers_of {pattern} {
    set flops {}
    foreach cell [get_cells -quiet -hierarchical $pattern] {
        if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} { lappend flops $cell }
    }
    return $flops
}

proc section {title args} {
    set handle [open $::report a]
    puts $handle "\n==== $title"
    close $handle
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 -scenes slow {*}$args >> $::report
}

# summary
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set handle [open $report w]
puts $handle [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "worst hold slack %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $handle [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $handle

# worst paths of each group
section "worst paths" -group_path_count 5

# east strip, one stage a register
section "east strip: weighting" -to [registers_of u_east.weighted*]
section "east strip: maximum of twelve" -to [registers_of u_east.worst*]
section "east strip: threshold compare" -to [registers_of u_east.verdict*]

# spine
set bank_cells [get_cells [lmap bank [banks] { $bank getName }]]
section "spine: west strip to the request broadcast" -to [registers_of u_request_spine.*]
section "spine: request broadcast to the banks" -from [registers_of u_request_spine.*] -to $bank_cells
section "spine: banks to the return merge" -from $bank_cells -to [registers_of u_return_spine.*]
section "spine: g_bank[0], the farthest, to the return merge" \
    -from [get_cells [[lindex [banks] 0] getName]] -to [registers_of u_return_spine.*]

report_tns -digits 1
report_worst_slack -digits 1
