# The return merge ORs each score bit of the eight banks into one
# register at the east end of the spine. Synthesis builds each OR as a
# balanced tree that knows nothing of where the banks stand, so up to
# four banks' scores run the length of the spine side by side, more than
# the channel has tracks for. Each tree is rebuilt as a chain that runs
# east with the spine: the two banks of a column are joined first, and
# each column's pair joins the chain as it passes.

# the gates of a register's input cone and the bank pins that feed it,
# or "" unless the cone is made of OR gates and buffers alone, fed by
# banks alone and feeding the register alone
proc merge_cone {register} {
    set cone {}
    set leaves {}
    set pending [list [[$register findITerm D] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]]} { return "" }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend leaves $driver
            continue
        }
        if {![regexp {^(OR[2-5]x|BUFx)} [$master getName]]} { return "" }
        if {[lsearch -exact $cone $inst] >= 0} continue
        lappend cone $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend pending [$iterm getNet] }
        }
    }
    foreach inst $cone {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set other [$load getInst]
                if {$other ne $register && [lsearch -exact $cone $other] < 0} { return "" }
            }
        }
    }
    list $cone [lsort -unique $leaves]
}

proc chain_return_merge {} {
    set block [ord::get_db_block]
    set or2 [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]
    set banks [banks]
    set rebuilt 0
    set kept {}
    foreach register [registers_in u_return_spine.merge_score] {
        set found [merge_cone $register]
        if {$found eq ""} { lappend kept [$register getName]; continue }
        lassign $found cone leaves

        # one leaf from each bank, all the same bit
        set bit {}
        set from {}
        foreach leaf $leaves {
            dict set from [$leaf getInst] [$leaf getNet]
            lappend bit [[$leaf getMTerm] getName]
        }
        if {[llength $leaves] != 8 || [dict size $from] != 8 || [llength [lsort -unique $bit]] != 1} {
            lappend kept [$register getName]
            continue
        }

        set d_net [[$register findITerm D] getNet]
        foreach inst $cone {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                $iterm disconnect
                if {$net ne "NULL" && $net ne $d_net && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
            }
            odb::dbInst_destroy $inst
        }

        set name [string map {\\ {} [ _ ] {} . _ $ _} [$register getName]]
        set chain ""
        foreach column {0 1 2 3} {
            set pair [odb::dbInst_create $block $or2 "${name}_pair$column"]
            [$pair findITerm A] connect [dict get $from [lindex $banks $column]]
            [$pair findITerm B] connect [dict get $from [lindex $banks [expr {$column + 4}]]]
            set pair_net [odb::dbNet_create $block "${name}_pair${column}_y"]
            [$pair findITerm Y] connect $pair_net
            if {$chain eq ""} {
                set chain $pair_net
                continue
            }
            set join [odb::dbInst_create $block $or2 "${name}_chain$column"]
            [$join findITerm A] connect $chain
            [$join findITerm B] connect $pair_net
            if {$column == 3} {
                set chain $d_net
            } else {
                set chain [odb::dbNet_create $block "${name}_chain${column}_y"]
            }
            [$join findITerm Y] connect $chain
        }
        incr rebuilt
    }
    if {[llength $kept]} {
        error "chain_return_merge: [llength $kept] merge registers have another cone, such as [lindex $kept 0]"
    }
    return $rebuilt
}
