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
# route guides. The detailed router moves a net's wires only within its
# guides, so without them every wired net would stand fixed and the patch
# nets could not push through (about 360 Metal2 shorts stayed in the first
# build). Each net that release 1.2 left with release 1.1's pins therefore
# takes release 1.1's guides. The nets that release 1.2 rewired keep none
# and stay fixed.
set guide_source [odb::dbDatabase_create]
odb::read_db $guide_source $::env(TPG_GUIDE_DB)
set guide_block [[$guide_source getChip] getBlock]
set guide_pins [net_pins $guide_block]
set tech [$db getTech]
set copied 0
dict for {name members} [net_pins $block] {
    if {![dict exists $guide_pins $name] || [dict get $guide_pins $name] ne $members} {
        continue
    }
    set net [$block findNet $name]
    foreach guide [[$guide_block findNet $name] getGuides] {
        set via [$guide getViaLayer]
        if {$via ne "NULL"} {
            set via [$tech findLayer [$via getName]]
        }
        odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via [$guide getBox] [$guide isCongested]
    }
    incr copied
}
odb::dbDatabase_destroy $guide_source
puts "guides of release 1.1 on $copied nets"

# One global route after the edits gives guides to the nets left without
# wires, and the detailed router routes those. Layers and adjustments are
# the frozen global route's.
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
# scan path to the next flop in the chain stays on the stage itself, whether
# it enters a scan input directly or through hold buffers (link 2's does).
set inverters {}
foreach link {0 1 2 3} {
    set stage [dict get $registers u_link_core_reset_$link.stage2]
    set asserted [[$stage findITerm Q] getNet]
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] eco4_link_core_reset_${link}_inverter]
    set released [odb::dbNet_create $block eco4_link_core_reset_${link}_released]
    set moved 0
    foreach iterm [$asserted getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        set load [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]
            && [llength [scan_stops [[$load findITerm [expr {[is_buffer $load] ? "X" : "Y"}]] getNet]]] > 0} {
            continue
        }
        $iterm disconnect
        $iterm connect $released
        incr moved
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

# The first stages' old D was a tie cell, which the sweep keeps on purpose
# for the spares. One left without a load goes too.
set dead_ties {}
foreach net $old_nets {
    set driver [net_driver $net]
    if {[net_loads $net] == 0 && $driver ne "" && [regexp {^sg13g2_tie} [[$driver getMaster] getName]]
        && ![$driver isDoNotTouch]} {
        lappend dead_ties $driver $net
    }
}
set swept [sweep_dead $old_nets]
foreach {driver net} $dead_ties {
    lappend swept [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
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

# Scan, as in release 1.1
set scan_swept [stitch_into_core_chains $block $new_flops]
write_swept $eco/reports/eco4_1_swept.txt [concat $swept $scan_swept]

check_core_chains $block
check_placement

puts "[unroute_changed $block $start] nets to route again"
global_route -congestion_report_file $eco/reports/eco4_1_congestion.rpt
save_stage eco4_1_patch.odb
