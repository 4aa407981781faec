# The stamp preset patch on tpg_eco's final database. The changed registers'
# fan-in cones come from the resynthesized netlist (patch_cones.py), the old
# cones are swept, and the new flops are placed, clocked and stitched into
# the core chains. Every cell of tpg_eco stays where it was.

source flow/eco/load.tcl
source flow/eco2/procs.tcl
source $eco/objects/patch_cones.tcl
read_db $build/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start [start_pins $build/final.odb]
remove_fillers

# The edits run inside an incremental global route, which takes the changed
# nets at its end. Layers and adjustments are the frozen global route's.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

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
                dict set ::nets $name [odb::dbNet_create $::block eco2_patch_$name]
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
        default {
            error "cone input $connection is not a register, a net of the database or a cone cell"
        }
    }
}
set new_cells {}
foreach cell $patch_cells {
    lassign $cell name master pins feeds
    set inst [odb::dbInst_create $block [$db findMaster $master] eco2_patch[string trim $name _]]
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
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect [patch_net $d]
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

set frozen [frozen_places]
set locked [lock_unchanged $frozen]
detailed_placement
unlock $locked
check_placement

# Clock, reset and scan enable of each new flop join the nearest net of
# their tree with room under the fanout limit. The reference register is
# one that the patch leaves alone, in the same unit and domain.
set reference [dict get $registers $patch_reference]
set clock_nets [tree_nets [tree_root [[$reference findITerm CLK] getNet]]]
set reset_nets [tree_nets [tree_root [[$reference findITerm RESET_B] getNet]]]
set enable_nets [tree_nets [[$block findBTerm scan_en] getNet]]
foreach inst $new_flops {
    lassign [inst_center $inst] x y
    foreach {pin tree} [list CLK $clock_nets RESET_B $reset_nets SCE $enable_nets] {
        set net [nearest_with_room $tree $pin $x $y]
        [$inst findITerm $pin] connect $net
        puts "[$inst getName] $pin on [$net getName]"
    }
}

# Scan. The new flops go into the core chain that passes nearest, as one
# run, and the core chains are cut again into eight of equal length, so each
# boundary moves along the chains by a few flops.
set scan_swept [stitch_into_core_chains $block $new_flops]
write_swept $eco/reports/eco2_1_swept.txt [concat $swept $scan_swept]

check_core_chains $block

# Spare islands, placed and tied, before the changed nets are routed
source flow/eco2/spares.tcl
check_placement

puts "[unroute_changed $block $start] nets to route again"
global_route -end_incremental -congestion_report_file $eco/reports/eco2_1_congestion.rpt
save_stage eco2_1_patch.odb
