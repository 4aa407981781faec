# Shared by the release 1.1 ECO stages: finding nets by tree, distances,
# scan chains and the sweep of dead gates

set fanout_limit 8

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# The net at the top of a buffer tree that holds the given net
proc tree_root {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Nets of a buffer tree, from its root net down through buffers only
proc tree_nets {root} {
    set nets [list $root]
    set seen [dict create [$root getName] 1]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_buffer $inst]} {
                continue
            }
            foreach output [$inst getITerms] {
                set net [$output getNet]
                if {[$output isOutputSignal] && $net ne "NULL" && ![dict exists $seen [$net getName]]} {
                    dict set seen [$net getName] 1
                    lappend nets $net
                }
            }
        }
    }
    return $nets
}

# The net of a tree with room under the fanout limit whose loads of the
# given pin stand nearest to a point. Only nets that already feed that pin
# count, so a clock pin joins a leaf and never a trunk.
proc nearest_with_room {nets pin x y} {
    set best ""
    set best_distance ""
    foreach net $nets {
        if {[net_loads $net] >= $::fanout_limit} {
            continue
        }
        set distance ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne $pin || ![$iterm isInputSignal]} {
                continue
            }
            lassign [inst_center [$iterm getInst]] px py
            set d [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance eq "" || $d < $distance} {
                set distance $d
            }
        }
        if {$distance ne "" && ($best eq "" || $distance < $best_distance)} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net with room for pin $pin near ($x, $y)"
    }
    return $best
}

# Gates left without loads go, and so do the gates that fed only them
proc sweep_dead {nets} {
    set removed {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[net_loads $net] > 0 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [$driver isDoNotTouch] || ![[$driver getMaster] isCore]
            || [regexp {^sg13g2_s?df|^sg13g2_slgcp|^sg13g2_tie} [[$driver getMaster] getName]]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
                lappend nets $input
            }
        }
        lappend removed [list [$driver getName] [[$driver getMaster] getName]]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    return $removed
}

# The swept gates' list, a name and master a line
proc write_swept {file removed} {
    set out [open $file w]
    foreach item $removed {
        puts $out [join $item " "]
    }
    close $out
}

# A scan chain from scan_in[i] to scan_out[i] as a list of flops. The path
# between two stops may hold buffers and inverters that repair added.
proc scan_stops {net} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
            lappend stops [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend stops [list flop $iterm]
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach stop [scan_stops [$output getNet]] {
                        # The pin that enters the path to the port is the
                        # first gate's input, kept for rewiring
                        if {[lindex $stop 0] eq "port" && [llength $stop] == 2} {
                            lappend stop $iterm
                        }
                        lappend stops $stop
                    }
                }
            }
        }
    }
    return $stops
}

# Flops of a chain in order, and the input pin that leads to scan_out
proc trace_chain {block chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    # The input buffer's output is where the chain starts
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set start_net [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set flops {}
    while 1 {
        set stops [scan_stops $net]
        if {[llength $stops] != 1} {
            error "chain $chain: [llength $stops] scan loads on [$net getName] after [llength $flops] flops"
        }
        lassign [lindex $stops 0] kind object entry
        if {$kind eq "port"} {
            return [list $start_net $flops $entry]
        }
        set inst [$object getInst]
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
}

# The eight core chains after a restitch, within one flop of each other
proc check_core_chains {block} {
    set lengths {}
    for {set chain 4} {$chain < 12} {incr chain} {
        lappend lengths [llength [lindex [trace_chain $block $chain] 1]]
    }
    puts "core chains after: $lengths"
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        error "core chains differ by more than one flop"
    }
}

# Pins of every signal net, to find the nets whose connections changed
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set members {}
        foreach iterm [$net getITerms] {
            lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend members [$bterm getName]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

proc start_pins {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set pins [net_pins [[$db getChip] getBlock]]
    odb::dbDatabase_destroy $db
    return $pins
}

# Nets that are new or whose pins changed lose their wires, so that the
# incremental global route and the detailed router take them again
proc unroute_changed {block start} {
    set count 0
    dict for {name members} [net_pins $block] {
        if {[dict exists $start $name] && [dict get $start $name] eq $members} {
            continue
        }
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

# The distance between two cells' centres along both axes
proc distance {a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# New flops into the core chain that passes nearest, as one run, and the
# core chains cut again into eight of equal length, so each boundary moves
# along the chains by a few flops. Only the scan inputs whose predecessor
# changed are rewired. It returns the path buffers that the rewiring swept.
proc stitch_into_core_chains {block new_flops} {
    set chains {}
    set start_nets {}
    set port_entries {}
    set old_previous {}
    for {set chain 4} {$chain < 12} {incr chain} {
        lassign [trace_chain $block $chain] start_net flops entry
        if {$entry eq ""} {
            error "chain $chain reaches scan_out without a buffer"
        }
        dict set chains $chain $flops
        dict set start_nets $chain $start_net
        dict set port_entries $chain $entry
        set previous $start_net
        foreach flop $flops {
            dict set old_previous [$flop getName] $previous
            set previous [[$flop findITerm Q] getNet]
        }
        dict set old_previous scan_out$chain $previous
    }
    set lengths {}
    dict for {chain flops} $chains {
        lappend lengths [llength $flops]
    }
    puts "core chains before: $lengths"

    # Order of the run, west to east, and the gap it fits best
    set run [lsort -command {apply {{a b} {expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}}}} $new_flops]
    set sequence {}
    dict for {chain flops} $chains {
        set sequence [concat $sequence $flops]
    }
    set best ""
    for {set i 0} {$i < [llength $sequence] - 1} {incr i} {
        set a [lindex $sequence $i]
        set b [lindex $sequence [expr {$i + 1}]]
        set cost [expr {[distance $a [lindex $run 0]] + [distance [lindex $run end] $b] - [distance $a $b]}]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set gap $i
        }
    }
    set sequence [concat [lrange $sequence 0 $gap] $run [lrange $sequence [expr {$gap + 1}] end]]
    puts [format "run of %d placed after %s, %.0f um added" [llength $run] [[lindex $sequence $gap] getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]

    # Eight chains of equal length from the one sequence. No chain may end on a
    # synchronizer's first stage.
    set total [llength $sequence]
    set new_chains {}
    for {set i 0} {$i < 8} {incr i} {
        set first [expr {$i * $total / 8}]
        set last [expr {($i + 1) * $total / 8 - 1}]
        set flops [lrange $sequence $first $last]
        if {[regexp {(^|\.)stage1} [[lindex $flops end] getName]]} {
            error "chain [expr {4 + $i}] would end on [[lindex $flops end] getName]"
        }
        dict set new_chains [expr {4 + $i}] $flops
    }

    # Rewire each scan input whose predecessor changed
    set rewired 0
    set loose {}
    dict for {chain flops} $new_chains {
        set previous [dict get $start_nets $chain]
        foreach flop $flops {
            set name [$flop getName]
            if {![dict exists $old_previous $name] || [dict get $old_previous $name] ne $previous} {
                set iterm [$flop findITerm SCD]
                if {[$iterm getNet] ne "NULL"} {
                    lappend loose [$iterm getNet]
                    $iterm disconnect
                }
                $iterm connect $previous
                incr rewired
            }
            set previous [[$flop findITerm Q] getNet]
        }
        if {[dict get $old_previous scan_out$chain] ne $previous} {
            set iterm [dict get $port_entries $chain]
            lappend loose [$iterm getNet]
            $iterm disconnect
            $iterm connect $previous
            incr rewired
        }
    }
    set scan_swept [sweep_dead $loose]
    puts "scan inputs rewired: $rewired, path buffers swept: [llength $scan_swept]"
    return $scan_swept
}
