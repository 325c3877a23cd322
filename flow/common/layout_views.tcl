read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

if {$::env(FLOW_LEF_OUT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF_OUT)
}

# every pin shape with the die edge that it lies on
set file [open $::env(FLOW_PINS_OUT) w]
puts $file "pin,direction,use,layer,side,x_um,y_um,width_um,height_um"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                          south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
            set sides {}
            foreach {edge gap} $gaps {
                if {$gap < $micron} { lappend sides $edge }
            }
            set side [expr {[llength $sides] ? [join $sides " "] : "inside"}]
            puts $file [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                [string tolower [$bterm getSigType]] [[$box getTechLayer] getName] $side \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
                [expr {[$box getDX] / double($micron)}] [expr {[$box getDY] / double($micron)}]]
        }
    }
}
close $file

# Each chain is followed from its scan input through the scan flops, the
# lockup latches and the partitions that it threads, past the buffers that
# repair put on it, to its scan output.
proc chain_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [$master getName]]) || ([$master isBlock] && [string match scan_in* $pin])} {
                lappend found [list $iterm]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}

set file [open $::env(FLOW_CHAINS_OUT) w]
puts $file "chain,position,instance,cell"
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out "scan_out\[$chain\]"
    set position 0
    while 1 {
        set loads [chain_loads $net]
        if {[lsearch -exact $loads [list port $out]] >= 0} break
        set loads [lsearch -all -inline -not -index 0 $loads port]
        if {[llength $loads] != 1} { error "layout_views: chain $chain splits or breaks after $position places" }
        set iterm [lindex $loads 0 0]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        puts $file "$chain,[incr position],[string map {\\ {}} [$inst getName]],[$master getName]"
        if {[$master isBlock]} {
            set next [$inst findITerm [string map {scan_in scan_out} [[$iterm getMTerm] getName]]]
        } else {
            set next [$inst findITerm QN]
            if {$next eq "NULL"} { set next [$inst findITerm Q] }
        }
        set net [$next getNet]
        if {$net eq "NULL"} { error "layout_views: chain $chain ends at [$inst getName]" }
        if {$position > 100000} { error "layout_views: chain $chain does not end" }
    }
    puts "layout_views: chain $chain has $position places"
}
close $file
