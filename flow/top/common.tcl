source $::env(FLOW_COMMON)/views.tcl

# The bank has a view for each corner, unlike the register files, so it is
# read here rather than through FLOW_MACRO_LIBS.
proc read_top_views {} {
    read_views
    read_lef $::env(TOP_BANK_LEF)
    read_liberty -corner slow $::env(TOP_BANK_LIB_SLOW)
    read_liberty -corner fast $::env(TOP_BANK_LIB_FAST)
}

# One corner a session, for reports as sign-off reads them: with several
# corners loaded, clock arrivals and slews mix them.
proc read_corner_views {corner} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef [env_list FLOW_CELL_LEFS] { read_lef $lef }
    read_lef $::env(TOP_BANK_LEF)
    set upper [string toupper $corner]
    foreach lib [env_list FLOW_LIBS_$upper] { read_liberty $lib }
    read_liberty $::env(TOP_BANK_LIB_$upper)
}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# banks in index order, g_bank[0] first
proc banks {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "rpe_bank"} continue
        if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "bank instance [$inst getName] has no index"
        }
        lappend found [list $index $inst]
    }
    if {[llength $found] != 8} { error "expected 8 banks, found [llength $found]" }
    return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

# Descriptors enter on the west edge and verdicts leave on the east edge,
# both within 60 um of the spine. Everything else is on the middle of the
# south edge, under the control logic of the south strip. A top laid out
# again in a released footprint takes every pin from the released layout
# instead, since the pin placer's choice follows the netlist.
proc place_top_pins {} {
    if {[info exists ::env(FLOW_PIN_PLACES)] && $::env(FLOW_PIN_PLACES) ne ""} {
        source $::env(FLOW_PIN_PLACES)
        foreach term [[ord::get_db_block] getBTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            if {![llength [$term getBPins]]} {
                error "pin [$term getName] has no place in $::env(FLOW_PIN_PLACES)"
            }
        }
        return
    }
    lassign [spine_box] west south east north
    set spine_middle [expr {($south + $north) / 2}]
    set reach 60.0
    set west_pins [get_ports {desc_valid desc_data[*] engine_ready}]
    set east_pins [get_ports {verdict_valid verdict_data[*]}]
    set south_pins [lmap port [get_ports *] {
        set name [get_full_name $port]
        if {[regexp {^(desc_|engine_ready|verdict_)} $name]} continue
        set name
    }]
    set low [expr {$spine_middle - $reach}]
    set high [expr {$spine_middle + $reach}]
    set_io_pin_constraint -pin_names $west_pins -region left:$low-$high
    set_io_pin_constraint -pin_names $east_pins -region right:$low-$high
    set middle [expr {($west + $east) / 2}]
    set_io_pin_constraint -pin_names $south_pins \
        -region bottom:[expr {$middle - $reach}]-[expr {$middle + $reach}]
    place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
}

# the channel between the two rows of banks, from the first bank's west
# edge to the last one's east edge
proc spine_box {} {
    set lower [[lindex [banks] 0] getBBox]
    set upper [[lindex [banks] 7] getBBox]
    list [um [$lower xMin]] [um [$lower yMax]] [um [$upper xMax]] [um [$upper yMin]]
}

# registers of a module instance, by the names that synthesis keeps
proc registers_in {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $name] != 0} continue
        if {[[$inst getMaster] isSequential]} { lappend found $inst }
    }
    if {![llength $found]} { error "no registers in $prefix" }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Packs cells into the rows between south and north, as a block that grows
# from the x given, east or west, one cell to the least filled row at a
# time. Taps and cells placed before are stepped over. The cells are
# fixed, so that placement and legalisation leave them where they are.
proc pack_cells {insts x direction south north} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box yMin]] < $south - 1e-6 || [um [$box yMax]] > $north + 1e-6} continue
        if {[um [$box xMin]] > $x || [um [$box xMax]] < $x} continue
        lappend rows $row
    }
    if {![llength $rows]} { error "pack_cells: no rows between $south and $north at $x" }
    set start [dbu $x]
    foreach row $rows { set cursor($row) $start }
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set other [$inst getBBox]
        if {[um [$other yMax]] <= $south || [um [$other yMin]] >= $north} continue
        lappend taken [list [$other xMin] [$other xMax] [$other yMin] [$other yMax]]
    }
    foreach inst $insts {
        set best ""
        foreach row $rows {
            set moved [expr {abs($cursor($row) - $start)}]
            if {$best eq "" || $moved < $best_moved} { set best $row; set best_moved $moved }
        }
        set row $best
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set width [[$inst getMaster] getWidth]
        while 1 {
            if {$direction eq "east"} {
                set west [expr {[$box xMin] + (($cursor($row) - [$box xMin] + $site - 1) / $site) * $site}]
            } else {
                set west [expr {[$box xMin] + (($cursor($row) - $width - [$box xMin]) / $site) * $site}]
            }
            set east [expr {$west + $width}]
            if {$west < [$box xMin] || $east > [$box xMax]} { error "pack_cells: row [$row getName] is full" }
            set blocker [row_blocker $taken $box $west $east]
            if {$blocker eq ""} break
            set cursor($row) [expr {$direction eq "east" ? [lindex $blocker 1] : [lindex $blocker 0]}]
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $west [$box yMin]
        $inst setPlacementStatus FIRM
        set cursor($row) [expr {$direction eq "east" ? $east : $west}]
        lappend taken [list $west $east [$box yMin] [$box yMax]]
    }
}

proc row_blocker {taken box west east} {
    foreach other $taken {
        lassign $other other_west other_east other_south other_north
        if {$other_south >= [$box yMax] || $other_north <= [$box yMin]} continue
        if {$other_west >= $east || $other_east <= $west} continue
        return [list $other_west $other_east]
    }
    return ""
}

# Fences for the three strips. A cell belongs to the strip whose registers
# or ports its logic feeds: the registers by their module's name, ports by
# the edge that they are on. Logic that feeds several strips, the banks or
# the spine's own registers joins none and may lie anywhere, the spine
# included. The fences are inclusive, so buffers added later may enter.
proc fence_strips {} {
    set block [ord::get_db_block]
    lassign [spine_box] spine_west spine_south spine_east spine_north
    set die [$block getDieArea]
    set bank_south [[[lindex [banks] 0] getBBox] yMin]
    set boxes [list \
        west  [list [$die xMin] $bank_south [dbu $spine_west] [$die yMax]] \
        east  [list [dbu $spine_east] $bank_south [$die xMax] [$die yMax]] \
        south [list [$die xMin] [$die yMin] [$die xMax] $bank_south]]
    set owners {u_west. west u_east. east u_ctrl. south}

    global fence_of
    array unset fence_of
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach {prefix strip} $owners {
            if {[string first $prefix $name] == 0} { set fence_of($inst) $strip }
        }
    }
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[regexp {^(desc_|engine_ready)} $name]} {
            set strip west
        } elseif {[regexp {^verdict_} $name]} {
            set strip east
        } else {
            set strip south
        }
        set fence_of($port) $strip
    }

    set regions {}
    foreach {strip box} $boxes {
        set region [odb::dbRegion_create $block $strip]
        odb::dbBox_create $region {*}$box
        dict set regions $strip [odb::dbGroup_create $region $strip]
    }
    set counts {west 0 east 0 south 0}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set strips [strips_fed $inst]
        if {[llength $strips] != 1 || [lindex $strips 0] eq ""} continue
        [dict get $regions [lindex $strips 0]] addInst $inst
        dict incr counts [lindex $strips 0]
    }
    puts "fences: [dict get $counts west] cells west, [dict get $counts east] east, [dict get $counts south] south"
}

# the strips that a cell's logic feeds, up to registers, ports and banks;
# "" stands for a bank or a register of the spine
proc strips_fed {inst} {
    global fence_of strips_memo
    if {[info exists strips_memo($inst)]} { return $strips_memo($inst) }
    if {[info exists fence_of($inst)]} { return [set strips_memo($inst) [list $fence_of($inst)]] }
    set strips_memo($inst) {}
    set found {}
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            set master [$other getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![info exists fence_of($other)])} {
                lappend found ""
            } else {
                lappend found {*}[strips_fed $other]
            }
        }
        foreach port [$net getBTerms] { lappend found $fence_of($port) }
    }
    return [set strips_memo($inst) [lsort -unique $found]]
}

# Buffers that repair adds join no group, or the group of the cell that
# they copy, wherever they stand; legalisation keeps the fences free of
# cells outside their groups and pulls members back in. Each such cell
# joins the fence nearest to it instead, or none if the spine is nearer:
# repair may leave one over a bank, far from its group's fence.
proc join_fences {} {
    set block [ord::get_db_block]
    set areas {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    lassign [spine_box] west south east north
    lappend areas [list [dbu $west] [dbu $south] [dbu $east] [dbu $north] NULL]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        set best ""
        foreach area $areas {
            lassign $area x0 y0 x1 y1 group
            set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
            if {$best eq "" || $dx + $dy < $best} {
                set best [expr {$dx + $dy}]
                set nearest $group
            }
        }
        set current [$inst getGroup]
        if {$current eq $nearest} continue
        if {$current ne "NULL"} { $current removeInst $inst }
        if {$nearest ne "NULL"} { $nearest addInst $inst }
        incr moved
    }
    puts "fences: $moved cells changed fence"
}
