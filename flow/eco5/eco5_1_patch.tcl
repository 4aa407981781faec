# Release 1.4 on release 1.3's final database. The write side's registers
# get their cones from the resynthesized netlist, each entry's write enable
# is driven from its new write select flop, and the entries' reset tree is
# tied off, so that a link reset no longer reaches the entries. The core copy
# of each link reset gets a third stage, which clears the buffer's core side
# one edge after the second stage has stopped its loads. Every other cell
# stays.

source flow/eco/load.tcl
source flow/eco2/procs.tcl
source flow/eco5/procs.tcl
source $eco/objects/patch_cones.tcl
source $eco/objects/write_enables.tcl
read_db $build/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set start [start_pins $build/final.odb]
remove_fillers

# Layers and adjustments of the frozen global route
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

# Two flops have new names in the resynthesized netlist, which are mapped
# onto the flops that exist. Synthesis merges the top bits of the binary and
# Gray write pointers, and release 1.3 named that flop after the address.
# The core copy's second stage is named after its new output.
foreach link {0 1 2 3} {
    foreach {new old} [list u_elastic_buffer_$link.write_gray\[2\] u_elastic_buffer_$link.write_address\[2\] \
                           u_link_core_reset_$link.load_stop u_link_core_reset_$link.stage2] {
        if {![dict exists $registers $old]} {
            error "release 1.3 has no register $old"
        }
        dict set registers $new [dict get $registers $old]
    }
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

# A new flop starts at its reference register, the write pointer or the
# core copy's second stage, and the detailed placer finds it a site nearby
foreach inst $new_flops {
    set name [lindex [split [string map {\\ {}} [$inst getName]] $] 0]
    set reference [dict get $registers [dict get $patch_references $name]]
    $inst setLocation {*}[inst_center $reference]
    $inst setPlacementStatus PLACED
}

# Cone cells and their nets
set nets {}
proc patch_net {connection} {
    lassign [split $connection :] kind name
    switch $kind {
        n {
            if {![dict exists $::nets $name]} {
                dict set ::nets $name [odb::dbNet_create $::block eco5_patch_$name]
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
    set inst [odb::dbInst_create $block [$db findMaster $master] eco5_patch[string trim $name _]]
    foreach {pin connection} $pins {
        [$inst findITerm $pin] connect [patch_net $connection]
    }
    lappend new_cells [list $inst $feeds]
}
puts "cone cells: [llength $new_cells]"

# Each register's D moves to its new cone, and the old cones are swept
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
set swept [sweep_dead $old_nets]
puts "swept: [llength $swept]"

# Core copy of each link reset. Its clear is now the NAND of the second and
# third stages, in place of release 1.3's inverter on the second, so it is
# asserted one edge later and released as before. The second stage also
# stops the buffer's loads, through a gate at the root of the load flag's
# tree that the read register's AND gates hang on.
set reset_gates {}
foreach link {0 1 2 3} {
    set second [dict get $registers u_link_core_reset_$link.stage2]
    set third [dict get $registers u_link_core_reset_$link.stage3]
    set asserted [[$second findITerm Q] getNet]
    set inverter ""
    foreach iterm [$asserted getITerms] {
        set inst [$iterm getInst]
        # the new cones' own inverters aside
        if {[$iterm isInputSignal] && [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
            && ![string match eco5_* [$inst getName]]} {
            lappend inverter $inst
        }
    }
    if {[llength $inverter] != 1} {
        error "u_link_core_reset_$link.stage2 drives [llength $inverter] inverters, not the one clear"
    }
    set released [[$inverter findITerm Y] getNet]
    lassign [inst_center $inverter] x y
    lappend swept [list [$inverter getName] [[$inverter getMaster] getName]]
    odb::dbInst_destroy $inverter
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_nand2_1] eco5_link_core_reset_${link}_clear]
    [$gate findITerm A] connect $asserted
    [$gate findITerm B] connect [[$third findITerm Q] getNet]
    [$gate findITerm Y] connect $released
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend reset_gates $gate

    set flag [dict get $registers u_elastic_buffer_$link.read_loaded]
    set load_ok [tree_root [[$flag findITerm D] getNet]]
    set source [net_driver $load_ok]
    if {$source eq ""} {
        error "u_elastic_buffer_$link: the load flag's tree has no driver"
    }
    set raw [odb::dbNet_create $block eco5_load_ok_$link]
    set output [lindex [lmap iterm [$source getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    $output disconnect
    $output connect $raw
    set stop [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] eco5_load_stop_$link]
    [$stop findITerm A] connect $asserted
    [$stop findITerm B_N] connect $raw
    [$stop findITerm Y] connect $load_ok
    lassign [inst_center $source] x y
    $stop setLocation $x $y
    $stop setPlacementStatus PLACED
    lappend reset_gates $stop
    puts "u_link_core_reset_$link: clear from [$gate getName], loads stopped at [$load_ok getName]"
}

# Write enables. The net that decodes each entry from the write address now
# comes from the entry's select flop, through an inverter where the entries
# take it active low. Its decode gate goes, and so does what fed only it.
set enable_drivers {}
set decode_inputs {}
foreach item $write_enables {
    lassign $item link entry name polarity
    set net [$block findNet [escaped $name]]
    if {$net eq "NULL"} {
        error "link $link entry $entry: the database has no enable net $name"
    }
    foreach register [reached_registers $net] {
        if {![regexp "^u_elastic_buffer_$link\\.entries\\\[(\\d+)\\\]\$" $register -> bit] || $bit / 74 != $entry} {
            error "link $link entry $entry: enable $name still reaches $register"
        }
    }
    set decode [net_driver $net]
    foreach iterm [$decode getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend decode_inputs [$iterm getNet]
        }
    }
    lassign [inst_center $decode] x y
    lappend swept [list [$decode getName] [[$decode getMaster] getName]]
    odb::dbInst_destroy $decode

    set select [dict get $registers u_elastic_buffer_$link.write_select\[$entry\]]
    set master [expr {$polarity eq "low" ? "sg13g2_inv_2" : "sg13g2_buf_2"}]
    set driver [odb::dbInst_create $block [$db findMaster $master] eco5_write_enable_${link}_$entry]
    [$driver findITerm A] connect [[$select findITerm Q] getNet]
    [$driver findITerm [expr {$polarity eq "low" ? "Y" : "X"}]] connect $net
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend enable_drivers $driver
}
set swept [concat $swept [sweep_dead $decode_inputs]]
puts "write enables: [llength $enable_drivers], swept in all: [llength $swept]"

# Write reset. The entries' part of each link's write reset tree keeps its
# buffers and takes a tie cell at its root, since the entries have no reset
# now. The registers of the write side move to a net of their own from the
# reset synchronizer's output, through two buffers of eight loads each.
set reset_cells {}
foreach link {0 1 2 3} {
    set unit u_elastic_buffer_$link
    set root [tree_root [[[dict get $registers $unit.write_address\[0\]] findITerm RESET_B] getNet]]
    if {[$root getName] ne "$unit.write_reset_n"} {
        error "$unit: the write address's reset tree starts at [$root getName]"
    }
    set source [net_driver $root]
    set write_reset [odb::dbNet_create $block eco5_write_reset_$link]
    [$source findITerm Y] disconnect
    [$source findITerm Y] connect $write_reset

    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] eco5_entry_tie_$link]
    [$tie findITerm L_HI] connect $root
    lassign [inst_center $source] x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend reset_cells $tie

    set side {}
    dict for {name inst} $registers {
        if {[regexp "^$unit\\.write_(address|gray|tag|select|armed)" $name] && $inst ni $side} {
            lappend side $inst
        }
    }
    set side [lsort -command {apply {{a b} {expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}}}} $side]
    set half [expr {([llength $side] + 1) / 2}]
    set left {}
    foreach group [list [lrange $side 0 [expr {$half - 1}]] [lrange $side $half end]] part {a b} {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco5_write_reset_buffer_${link}_$part]
        set net [odb::dbNet_create $block eco5_write_reset_${link}_$part]
        [$buffer findITerm A] connect $write_reset
        [$buffer findITerm X] connect $net
        foreach inst $group {
            set iterm [$inst findITerm RESET_B]
            if {[$iterm getNet] ne "NULL"} {
                lappend left [$iterm getNet]
                $iterm disconnect
            }
            $iterm connect $net
        }
        $buffer setLocation {*}[centroid $group]
        $buffer setPlacementStatus PLACED
        lappend reset_cells $buffer
    }

    # Tree buffers that drove only the write side's registers go
    set gone [sweep_dead $left]
    set swept [concat $swept $gone]
    puts "$unit: [llength $side] write side registers on eco5_write_reset_$link, entries' tree tied at [$root getName], [llength $gone] buffers swept"
}

# Places: a cone cell at the middle of the registers that it feeds
foreach item $new_cells {
    lassign $item inst feeds
    $inst setLocation {*}[centroid [lmap name $feeds {dict get $registers $name}]]
    $inst setPlacementStatus PLACED
}

set frozen [frozen_places]
set locked [lock_unchanged $frozen]
detailed_placement
unlock $locked
check_placement

# Clock and scan enable of each new flop, and the reset of those not on the
# write side, join the nearest net of their reference's tree with room under
# the fanout limit
set enable_nets [tree_nets [[$block findBTerm scan_en] getNet]]
foreach inst $new_flops {
    set name [lindex [split [string map {\\ {}} [$inst getName]] $] 0]
    set reference [dict get $registers [dict get $patch_references $name]]
    set clock_nets [tree_nets [tree_root [[$reference findITerm CLK] getNet]]]
    set pins [list CLK $clock_nets SCE $enable_nets]
    if {[[$inst findITerm RESET_B] getNet] eq "NULL"} {
        lappend pins RESET_B [tree_nets [tree_root [[$reference findITerm RESET_B] getNet]]]
    }
    lassign [inst_center $inst] x y
    foreach {pin tree} $pins {
        set net [nearest_with_room $tree $pin $x $y]
        [$inst findITerm $pin] connect $net
        puts "[$inst getName] $pin on [$net getName]"
    }
}

# Scan. Each link's new flops join that link's chain where it passes
# nearest, and the third stages join the core chains as in release 1.3.
set scan_swept {}
foreach link {0 1 2 3} {
    set flops [lmap inst $new_flops {expr {[string match "*u_elastic_buffer_$link.*" [$inst getName]] ? $inst : [continue]}}]
    set scan_swept [concat $scan_swept [stitch_into_chain $block $link $flops]]
}
set core_flops [lmap inst $new_flops {expr {[string match "*u_link_core_reset_*" [$inst getName]] ? $inst : [continue]}}]
set scan_swept [concat $scan_swept [stitch_into_core_chains $block $core_flops]]
check_core_chains $block
write_swept $eco/reports/eco5_1_swept.txt [concat $swept $scan_swept]

# The new cones load the write pointer flops that the core side
# synchronizes, and that load slows the pointer's arrival at the first
# synchronizer stage, which the link gap bounds. Each pointer flop therefore
# drives the new cones through a buffer of its own.
set buffers {}
foreach link {0 1 2 3} {
    foreach inst [lsort -unique [lmap name [dict keys $registers] {
        expr {[regexp "^u_elastic_buffer_$link\\.write_(gray|address)" $name] ? [dict get $registers $name] : [continue]}
    }]] {
        set net [[$inst findITerm Q] getNet]
        set synchronized 0
        set cone_loads {}
        foreach iterm [$net getITerms] {
            set load [[$iterm getInst] getName]
            if {[string match "u_elastic_buffer_$link.pointer_sync.*" $load]} {
                set synchronized 1
            } elseif {[$iterm isInputSignal] && [string match eco5_patch* $load]} {
                lappend cone_loads $iterm
            }
        }
        if {$synchronized && [llength $cone_loads] > 0} {
            lappend buffers [buffer_loads $block $net $cone_loads eco5_pointer_buffer_[llength $buffers]]
        }
    }
}
puts "pointer flops behind a buffer for the new cones: [llength $buffers]"

# Nets of the new flops and cells over the fanout limit, split
foreach inst [concat $new_flops [lmap item $new_cells {lindex $item 0}]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set added [split_fanout $block [$iterm getNet] eco5_fanout_[llength $buffers]]
            set buffers [concat $buffers $added]
            if {[llength $added] > 0} {
                puts "[[$iterm getNet] getName]: loads split over [llength $added] buffers"
            }
        }
    }
}
set locked [lock_unchanged $frozen]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
unlock $locked

check_placement

puts "[unroute_changed $block $start] nets to route again"
global_route -congestion_report_file $eco/reports/eco5_1_congestion.rpt
save_stage eco5_1_patch.odb
