source $::env(FLOW_COMMON)/views.tcl
source $::env(FLOW_COMMON)/scan.tcl
source flow/eco/common.tcl
read_views
read_db $::env(FLOW_RELEASE)/final.odb
set block [ord::get_db_block]

# the released bank, for the stages that follow
set file [open $::env(FLOW_BUILD)/released_cells.txt w]
foreach inst [$block getInsts] { puts $file [$inst getName] }
close $file
set file [open $::env(FLOW_BUILD)/released_fill.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $file
write_net_pins $::env(FLOW_BUILD)/released_nets.txt

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "patch: no cell $name" }
    return $master
}

set net_count 0
proc new_net {} {
    set block [ord::get_db_block]
    while {[$block findNet eco_net_[incr ::net_count]] ne "NULL"} {}
    odb::dbNet_create $block eco_net_$::net_count
}

# New gates are numbered past the names that the bank already holds, which
# an earlier ECO may have used.
set cell_count 0
proc new_cell {master} {
    set block [ord::get_db_block]
    while {[$block findInst eco_cell_[incr ::cell_count]] ne "NULL"} {}
    odb::dbInst_create $block $master eco_cell_$::cell_count
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name in the released bank" }
    return $inst
}

# a cell's name without its size and threshold flavour
proc family {master} {
    regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master {} family
    return $family
}

set patch [read_lines $::env(FLOW_BUILD)/changes/patch.txt]
set added {}
set removed {}
set nets {}
set copied 0
set shared 0
set copies {}

# new registers
# Each takes the scan twin of its flop, under its own name. Clock, scan
# input and scan enable are joined when the chains take it in.
foreach line $patch {
    lassign [regexp -all -inline {\S+} $line] kind name cell
    if {$kind ne "added"} continue
    regsub {^DFFHQN} $cell SDFH twin
    set inst [odb::dbInst_create $block [find_master $twin] [db_name $name]]
    if {$inst eq "NULL"} { error "patch: the bank already holds an instance $name" }
    set output [new_net]
    [$inst findITerm QN] connect $output
    lappend added [list [$inst getName] $twin register]
}

# leaves of the cones, from registers, register files and inputs
foreach line $patch {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "leaf"} continue
    lassign $words - number kind name pin
    switch $kind {
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL"} { error "patch: $name has no pin $pin" }
            if {[$iterm getNet] eq "NULL"} { $iterm connect [new_net] }
            dict set nets $number [$iterm getNet]
        }
        port {
            if {[$block findBTerm $name] eq "NULL"} { error "patch: no port $name" }
            dict set nets $number [scan_net_of_port $name]
        }
        constant { dict set nets $number constant_$name }
        default { error "patch: unknown leaf $line" }
    }
}

# The nets that carry the same signal as a net, past buffers and the hold
# buffers of the released repair.
proc buffered_nets {net} {
    if {[dict exists $::buffered [$net getName]]} { return [dict get $::buffered [$net getName]] }
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                set other [$output getNet]
                if {[$output isOutputSignal] && $other ne "NULL" && [$other getSigType] ne "CLOCK"} { lappend found $other }
            }
        }
    }
    dict set ::buffered [$net getName] $found
    return $found
}
set buffered {}

# gates in the order of their inputs
# A gate whose inputs are all on released nets is looked for among the
# released loads of those nets and of their buffers first. A cell of the
# same family on the same signals, pin for pin, has the same function, and
# its output is used instead.
foreach line $patch {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "gate"} continue
    set origin [lindex $words 1]
    set master [find_master [lindex $words 2]]
    set inputs {}
    set outputs {}
    foreach {pin number} [lrange $words 3 end] {
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} { error "patch: [$master getName] has no pin $pin" }
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs $pin $number
        } else {
            if {![dict exists $nets $number]} { error "patch: net $number of $origin comes before its driver" }
            lappend inputs $pin [dict get $nets $number]
        }
    }

    set match {}
    set constant [lsearch -glob [dict values $inputs] constant_*]
    if {[llength $outputs] == 2 && [llength $inputs] && $constant < 0} {
        set signals {}
        dict for {pin net} $inputs { dict set signals $pin [buffered_nets $net] }
        foreach net [dict get $signals [lindex $inputs 0]] {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [family [[$inst getMaster] getName]] ne [family [$master getName]]} continue
                set same 1
                set count 0
                foreach other [$inst getITerms] {
                    if {![$other isInputSignal]} continue
                    incr count
                    set pin [[$other getMTerm] getName]
                    if {![dict exists $signals $pin] || [$other getNet] ni [dict get $signals $pin]} { set same 0 }
                }
                set output [$inst findITerm [lindex $outputs 0]]
                if {$output ne "NULL"} { set output [$output getNet] }
                if {$same && $count == [dict size $inputs] && $output ne "NULL" && [$output getSigType] ne "CLOCK"} {
                    set match $output
                    break
                }
            }
            if {$match ne ""} break
        }
    }
    if {$match ne ""} {
        dict set nets [lindex $outputs 1] $match
        incr shared
        continue
    }

    set inst [new_cell $master]
    incr copied
    foreach {pin net} $inputs {
        if {[string match constant_* $net]} {
            set tie [expr {$net eq "constant_1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie_inst [new_cell [find_master $tie]]
            set net [new_net]
            foreach iterm [$tie_inst getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
            lappend added [list [$tie_inst getName] $tie constant]
        }
        [$inst findITerm $pin] connect $net
    }
    foreach {pin number} $outputs {
        set net [new_net]
        [$inst findITerm $pin] connect $net
        dict set nets $number $net
    }
    lappend added [list [$inst getName] [$master getName] $origin]
    dict set copies [$inst getName] 1
}
puts "patch: $copied gates copied, $shared found among the released cells"

# roots
# A root is joined ahead of the buffers that serve it alone, such as the
# hold buffers in front of a register-file pin, so that they stay in use.
proc lone_buffer_input {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { return $iterm }
        set driver {}
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $iterm }
        set inputs [lmap other [$driver getITerms] { if {[$other isInputSignal]} { set other } else continue }]
        if {[llength $inputs] != 1} { return $iterm }
        set iterm [lindex $inputs 0]
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return {}
}

# A copied gate that takes over from a released gate of its family keeps
# that gate's input nets wherever they carry the same signal, so that the
# hold buffers in front of it stay in use.
proc inherit_inputs {new_gate old_gate} {
    foreach iterm [$new_gate getITerms] {
        if {![$iterm isInputSignal]} continue
        set old_iterm [$old_gate findITerm [[$iterm getMTerm] getName]]
        if {$old_iterm eq "NULL" || [$old_iterm getNet] eq "NULL"} continue
        set old_net [$old_iterm getNet]
        if {$old_net ne [$iterm getNet] && $old_net in [buffered_nets [$iterm getNet]]} {
            $iterm disconnect
            $iterm connect $old_net
            incr ::inherited
        }
    }
}
set inherited 0

set dropped {}
foreach line $patch {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "root"} continue
    lassign $words - number kind name pin
    set net [dict get $nets $number]
    if {[string match constant_* $net]} { error "patch: $name $pin is a constant, which the ECO does not tie" }
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
    } else {
        set iterm [lone_buffer_input [[find_inst $name] findITerm $pin]]
        set old [$iterm getNet]
        if {$old eq $net} continue
        if {$old ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    if {$old eq "NULL"} continue
    lappend dropped [$old getName]
    set new_gate [driver_of $net]
    set old_gate [driver_of $old]
    if {$new_gate ne "" && $old_gate ne "" && [dict exists $copies [$new_gate getName]] &&
        [family [[$new_gate getMaster] getName]] eq [family [[$old_gate getMaster] getName]]} {
        inherit_inputs $new_gate $old_gate
    }
}
puts "patch: $inherited inputs of copied gates kept on the nets of the gates that they replace"

# dead logic
# Gates whose outputs no longer reach a load are taken out, again and again
# back along their inputs. Registers, register files, clock gates, the cells
# of the clock tree and cells without outputs (taps, fill) always stay.
proc sweep_candidate {inst} {
    if {[[$inst getMaster] isBlock] || [is_register $inst]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { return 0 }
        foreach load [$net getITerms] { if {[$load isInputSignal]} { return 0 } }
    }
    return [expr {$outputs > 0}]
}

proc sweep {pending} {
    set block [ord::get_db_block]
    while {[llength $pending]} {
        set pending [lassign $pending name]
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
        if {$loads || [llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND}} continue
        foreach inst $drivers {
            if {![sweep_candidate $inst]} continue
            set inputs {}
            set outputs {}
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal]} { lappend inputs [$other getName] } else { lappend outputs [$other getName] }
            }
            lappend ::removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
            lappend pending {*}$inputs
            foreach other $outputs {
                set other [$block findNet $other]
                if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} { odb::dbNet_destroy $other }
            }
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
}
sweep $dropped

# registers that the patched design no longer holds
# Each leaves its chain, which is joined around it, and what fed them alone
# goes as dead logic. Their outputs must have no load left by then.
set inputs {}
set outputs {}
foreach line $patch {
    lassign [regexp -all -inline {\S+} $line] kind name
    if {$kind ne "removed"} continue
    set inst [find_inst $name]
    set next [chain_successor $inst]
    lappend inputs [[$next getNet] getName]
    $next disconnect
    $next connect [[$inst findITerm SI] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} { lappend inputs [[$iterm getNet] getName] }
    }
    lappend outputs $name [[[$inst findITerm QN] getNet] getName]
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}
sweep [concat $inputs [dict values $outputs]]
dict for {name output} $outputs {
    set net [$block findNet $output]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "patch: $name is removed, but its output still has loads" }
    odb::dbNet_destroy $net
}

global_connect
set file [open $::env(FLOW_BUILD)/patch_added.txt w]
foreach item $added { puts $file [join $item " "] }
close $file
set file [open $::env(FLOW_BUILD)/patch_removed.txt w]
foreach item $removed { puts $file [join $item " "] }
close $file
puts "patch: [llength $added] cells added, [llength $removed] released cells removed"

save_stage 1_patch
