# Release 1.3 on release 1.2's final database. The changed registers' cones
# come from the resynthesized netlist (patch_cones.py), the old cones are
# swept, and the new flops are placed, clocked and stitched into the core
# chains. The core copy of each link reset moves onto the core reset, and
# the link trees are retimed for the link gap. Every other cell stays.

source flow/eco/load.tcl
source flow/eco2/procs.tcl
source $eco/objects/patch_cones.tcl
read_db $build/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start [start_pins $build/final.odb]
remove_fillers

# Release 1.2's final database was written from a spliced DEF and holds no
# route guides, so an incremental global route has nothing to start from.
# One global route of every net after the edits gives the guides, and the
# detailed router then routes only the nets left without wires. Layers and
# adjustments are the frozen global route's.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Registers of the database by name, without synthesis's suffix
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        set name [string map {\\ {}} [lindex [split [$inst getName] $] 0]]
        dict set registers $name $inst
    }
}
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Release 1.2 built its registered clear on a spare flop, which keeps the
# spare's name, so the resynthesized name is mapped onto it
foreach {name spare} {u_config_decoder.status_clear spare_10_sdfrbpq_0} {
    if {![dict exists $registers $spare]} {
        error "release 1.2's $name should be the spare flop $spare, which the database lacks"
    }
    dict set registers $name [dict get $registers $spare]
}

# New flops keep the resynthesized netlist's names, as scan twins
set new_flops {}
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
foreach register $patch_registers {
    lassign $register name master d leaves
    set base [lindex [split $name $] 0]
    if {[dict exists $registers $base]} {
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] [escaped $name]]
    set net [odb::dbNet_create $block [escaped $base]]
    [$inst findITerm Q] connect $net
    dict set registers $base $inst
    lappend new_flops $inst
}
puts "new flops: [llength $new_flops]"

# Cone cells and their nets
set nets {}
proc patch_net {connection} {
    lassign [split $connection :] kind name
    switch $kind {
        n {
            if {![dict exists $::nets $name]} {
                dict set ::nets $name [odb::dbNet_create $::block eco4_patch_$name]
            }
            return [dict get $::nets $name]
        }
        q {
            set net [[[dict get $::registers $name] findITerm Q] getNet]
            if {$net eq "NULL"} {
                error "register $name has no output net"
            }
            return $net
        }
        d {
            set net [$::block findNet [escaped [string range $connection 2 end]]]
            if {$net eq "NULL"} {
                error "the database has no net [string range $connection 2 end]"
            }
            return $net
        }
        p {
            # A port joins the cone behind its input buffer, as its other
            # loads do
            set bterm [$::block findBTerm [string range $connection 2 end]]
            if {$bterm eq "NULL"} {
                error "the database has no port [string range $connection 2 end]"
            }
            set net [$bterm getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                    return [[[$iterm getInst] findITerm X] getNet]
                }
            }
            return $net
        }
        default {
            error "cone input $connection is not a register, a net of the database or a cone cell"
        }
    }
}
set new_cells {}
foreach cell $patch_cells {
    lassign $cell name master pins feeds
    set inst [odb::dbInst_create $block [$db findMaster $master] eco4_patch[string trim $name _]]
    foreach {pin connection} $pins {
        [$inst findITerm $pin] connect [patch_net $connection]
    }
    lappend new_cells [list $inst $feeds]
}
puts "cone cells: [llength $new_cells]"

# Each register's D moves to its new cone, and the old cone is swept
set old_nets {}
foreach register $patch_registers {
    lassign $register name master d leaves
    set inst [dict get $registers [lindex [split $name $] 0]]
    set iterm [$inst findITerm D]
    if {[$iterm getNet] ne "NULL"} {
        if {[$iterm getNet] eq [patch_net $d]} {
            continue
        }
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect [patch_net $d]
}

# The core copy of each link reset now holds the reset as asserted, so its
# second stage reaches the buffer's core-side clear through an inverter. The
# scan input of the next flop in the chain stays on the stage itself.
set inverters {}
foreach link {0 1 2 3} {
    set stage [dict get $registers u_link_core_reset_$link.stage2]
    set asserted [[$stage findITerm Q] getNet]
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] eco4_link_core_reset_${link}_inverter]
    set released [odb::dbNet_create $block eco4_link_core_reset_${link}_released]
    set moved 0
    foreach iterm [$asserted getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            $iterm disconnect
            $iterm connect $released
            incr moved
        }
    }
    if {$moved == 0} {
        error "u_link_core_reset_$link.stage2 has no load to move"
    }
    [$inverter findITerm A] connect $asserted
    [$inverter findITerm Y] connect $released
    lassign [inst_center $stage] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lappend inverters $inverter
    puts "u_link_core_reset_$link.stage2: $moved loads through [$inverter getName]"
}
# The read register's load is gated by the flag's next state. Resynthesis
# folds the gate into the entry multiplexer, which would copy the whole
# multiplexer, so the stage puts one AND gate at each D pin instead and
# keeps the multiplexer as it is.
set gates {}
foreach link {0 1 2 3} {
    set flag [dict get $registers u_elastic_buffer_$link.read_loaded]
    set load_ok [[$flag findITerm D] getNet]
    set count 0
    dict for {name inst} $registers {
        if {![regexp "^u_elastic_buffer_$link\\.read_word\\\[(\\d+)\\\]\$" $name -> bit]} {
            continue
        }
        set iterm [$inst findITerm D]
        set entry [$iterm getNet]
        set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] eco4_read_gate_${link}_$bit]
        set gated [odb::dbNet_create $block eco4_read_gated_${link}_$bit]
        $iterm disconnect
        $iterm connect $gated
        [$gate findITerm A] connect $entry
        [$gate findITerm B] connect $load_ok
        [$gate findITerm X] connect $gated
        lassign [inst_center $inst] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend gates $gate
        incr count
    }
    if {$count == 0} {
        error "u_elastic_buffer_$link has no read_word register"
    }
    puts "u_elastic_buffer_$link: $count read_word loads gated by [$load_ok getName]"
}

set swept [sweep_dead $old_nets]
puts "swept: [llength $swept]"

# Places: a new flop at the middle of the registers that feed it, and a
# cone cell at the middle of the registers that it feeds
proc centroid {names} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach name $names {
        set inst [dict get $::registers $name]
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        lassign [inst_center $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
    }
    if {$count == 0} {
        error "none of $names is placed"
    }
    return [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
}
foreach register $patch_registers {
    lassign $register name master d leaves
    set inst [dict get $registers [lindex [split $name $] 0]]
    if {$inst in $new_flops} {
        $inst setLocation {*}[centroid $leaves]
        $inst setPlacementStatus PLACED
    }
}
foreach item $new_cells {
    lassign $item inst feeds
    $inst setLocation {*}[centroid $feeds]
    $inst setPlacementStatus PLACED
}

# Link trees
source flow/eco4/link_trees.tcl

set frozen [frozen_places]
set locked [lock_unchanged $frozen]
detailed_placement
unlock $locked
check_placement

# Clock, reset and scan enable of each new flop join the nearest net of
# their tree with room under the fanout limit, and a changed register whose
# reset now comes from another tree joins that tree the same way. The
# reference of each register is one that the patch leaves alone, in the
# same unit and domain.
proc reference_of {name} {
    set base [lindex [split $name $] 0]
    if {![dict exists $::patch_references $base]} {
        error "$base has no reference register"
    }
    return [dict get $::registers [dict get $::patch_references $base]]
}
set enable_nets [tree_nets [[$block findBTerm scan_en] getNet]]
foreach register $patch_registers {
    lassign $register name master d leaves
    set inst [dict get $registers [lindex [split $name $] 0]]
    set reference [reference_of $name]
    lassign [inst_center $inst] x y
    set reset_root [tree_root [[$reference findITerm RESET_B] getNet]]
    if {$inst in $new_flops} {
        set clock_nets [tree_nets [tree_root [[$reference findITerm CLK] getNet]]]
        foreach {pin tree} [list CLK $clock_nets RESET_B [tree_nets $reset_root] SCE $enable_nets] {
            set net [nearest_with_room $tree $pin $x $y]
            [$inst findITerm $pin] connect $net
            puts "[$inst getName] $pin on [$net getName]"
        }
    } elseif {[tree_root [[$inst findITerm RESET_B] getNet]] ne $reset_root} {
        set iterm [$inst findITerm RESET_B]
        set old [$iterm getNet]
        $iterm disconnect
        set net [nearest_with_room [tree_nets $reset_root] RESET_B $x $y]
        $iterm connect $net
        puts "[$inst getName] RESET_B from [$old getName] to [$net getName]"
    }
}

# Scan. The new flops go into the core chain that passes nearest, as one
# run, and the core chains are cut again into eight of equal length, so each
# boundary moves along the chains by a few flops.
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
proc distance {a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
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
puts [format "run of %d placed after %s, %.0f um added" [llength $run] [[lindex $sequence $gap] getName] [expr {$best / double($dbu)}]]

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
write_swept $eco/reports/eco4_1_swept.txt [concat $swept $scan_swept]

check_core_chains $block
check_placement

puts "[unroute_changed $block $start] nets to route again"
global_route -congestion_report_file $eco/reports/eco4_1_congestion.rpt
save_stage eco4_1_patch.odb
