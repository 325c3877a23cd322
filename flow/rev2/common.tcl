source $::env(FLOW_COMMON)/views.tcl

# The start is a routed level of release 1.2. The top is read from its DEF,
# so that each bank copy takes the bank abstract of this release.
proc read_level {stage} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef [env_list FLOW_CELL_LEFS] { read_lef $lef }
    foreach lef [env_list FLOW_MACRO_LEFS] { read_lef $lef }
    if {$stage ne "start"} {
        read_db $::env(FLOW_BUILD)/$stage.odb
    } elseif {[string match *.def $::env(REV2_START)]} {
        # a DEF holds no do-not-touch mark, so the spares get theirs back
        read_def $::env(REV2_START)
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
        }
    } else {
        read_db $::env(REV2_START)
    }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    return $lines
}

# rows of the change table, as dicts keyed by its header
proc table_rows {path} {
    set lines [read_lines $path]
    set header [split [lindex $lines 0] ,]
    set rows {}
    foreach line [lrange $lines 1 end] {
        # the reason, last, may hold commas inside quotes
        set fields [split $line ,]
        set row {}
        foreach key $header value [lrange $fields 0 [expr {[llength $header] - 2}]] { dict set row $key $value }
        dict set row reason [join [lrange $fields [expr {[llength $header] - 1}] end] ,]
        lappend rows $row
    }
    return $rows
}

proc changed_nets {} {
    return [read_lines $::env(FLOW_BUILD)/changed_nets.txt]
}

proc router_markers {path} {
    set report [open $path]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    return $markers
}
