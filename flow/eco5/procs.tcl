# Shared by the release 1.4 patch stage: places, the registers behind a net
# and the link chains

# Middle of the placed cells among the given ones
proc centroid {insts} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach inst $insts {
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        lassign [inst_center $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
    }
    if {$count == 0} {
        error "none of the [llength $insts] cells is placed"
    }
    return [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
}

# Registers that a net reaches through logic, by name without synthesis's
# suffix
proc reached_registers {net} {
    set registers {}
    set seen [dict create [$net getName] 1]
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
                dict set registers [string map {\\ {}} [lindex [split [$inst getName] $] 0]] 1
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend nets $next
                }
            }
        }
    }
    return [dict keys $registers]
}

# New flops into one chain as a run, west to east, in the gap where the run
# adds the least wire. Only the scan inputs whose predecessor changed are
# rewired. It returns the path buffers that the rewiring swept.
proc stitch_into_chain {block chain new_flops} {
    if {[llength $new_flops] == 0} {
        return {}
    }
    lassign [trace_chain $block $chain] start_net flops entry
    if {$entry eq ""} {
        error "chain $chain reaches scan_out without a buffer"
    }
    set run [lsort -command {apply {{a b} {expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}}}} $new_flops]
    set best ""
    for {set i 0} {$i < [llength $flops] - 1} {incr i} {
        set a [lindex $flops $i]
        set b [lindex $flops [expr {$i + 1}]]
        set cost [expr {[distance $a [lindex $run 0]] + [distance [lindex $run end] $b] - [distance $a $b]}]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set gap $i
        }
    }
    set after [lindex $flops [expr {$gap + 1}]]
    if {[regexp {(^|\.)stage1} [[lindex $run end] getName]]} {
        error "chain $chain would pass from a synchronizer's first stage into $after"
    }

    # The run takes the Q of the flop before the gap, and the flop after the
    # gap takes the run's last Q
    set previous [[[lindex $flops $gap] findITerm Q] getNet]
    set loose {}
    foreach flop [concat $run [list $after]] {
        set iterm [$flop findITerm SCD]
        if {[$iterm getNet] ne "NULL"} {
            lappend loose [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect $previous
        set previous [[$flop findITerm Q] getNet]
    }
    set swept [sweep_dead $loose]
    puts [format "chain %d: run of %d after %s, %.0f um added, %d path buffers swept, %d flops now" $chain \
        [llength $run] [[lindex $flops $gap] getName] [expr {$best / double([$block getDbUnitsPerMicron])}] \
        [llength $swept] [llength [lindex [trace_chain $block $chain] 1]]]
    return $swept
}

# Loads of a net moved behind a new buffer placed at their middle, and the
# buffer returned
proc buffer_loads {block net iterms name} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set out [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation {*}[centroid [lmap iterm $iterms {$iterm getInst}]]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A net over the fanout limit has its loads split west to east into groups
# of at most the limit, each behind a buffer of its own
proc split_fanout {block net name} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $::fanout_limit} {
        return {}
    }
    set loads [lsort -command {apply {{a b} {expr {[lindex [inst_center [$a getInst]] 0] - [lindex [inst_center [$b getInst]] 0]}}}} $loads]
    set groups [expr {([llength $loads] + $::fanout_limit - 1) / $::fanout_limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set buffers {}
    for {set i 0} {$i < $groups} {incr i} {
        set group [lrange $loads [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
        lappend buffers [buffer_loads $block $net $group ${name}_$i]
    }
    return $buffers
}
