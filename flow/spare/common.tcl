source $::env(FLOW_COMMON)/views.tcl

# The start is a routed level of release 1.1. The top is read from its DEF,
# so that each bank copy takes the bank abstract of this release.
proc read_level {stage} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef [env_list FLOW_CELL_LEFS] { read_lef $lef }
    foreach lef [env_list FLOW_MACRO_LEFS] { read_lef $lef }
    if {$stage ne "start"} {
        read_db $::env(FLOW_BUILD)/$stage.odb
    } elseif {[string match *.def $::env(SPARE_START)]} {
        read_def $::env(SPARE_START)
    } else {
        read_db $::env(SPARE_START)
    }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc is_spare {inst} { string match spare_* [$inst getName] }

# standard cells that carry the function: no fill, decap, tap or spare
proc is_function_cell {inst} {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} { return 0 }
    expr {![is_spare $inst]}
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    return $lines
}

proc router_markers {path} {
    set report [open $path]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    return $markers
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Legal sites for the cells given, with every other cell locked meanwhile
# and placed again after it.
proc legalize {cells} {
    set moving {}
    foreach inst $cells { dict set moving [$inst getName] 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement -max_displacement $::env(SPARE_DISPLACEMENT)
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
    check_placement
}

# spare cells by group, tie cells apart
proc groups {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group kind] && ![string match tie_* $kind]} {
            dict lappend found $group $inst
        }
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
