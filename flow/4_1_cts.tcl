# Clock trees. The SRAM clock pins hang on an early branch of core_clk, the
# clock gates on the register tree, and each link tree starts late enough to
# meet the core tree at its pointer synchronizers.

source flow/load.tcl
load_stage 3_4_detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# SRAM clock pins off the core clock net
set core_clock_net [[$block findBTerm core_clk] getNet]
foreach inst [sram_instances] {
    [$inst findITerm A_CLK] disconnect
}

# The kit's fanout limit of 8 binds the tree too. Leaves are sg13g2_buf_4 on
# clusters of 8, which drive them with room to spare; the trial's buf_16 at
# every level took 110,000 um2. Dummy loads are left out, since a fifth of
# them were sg13g2_inv_1, which the kit update withdraws.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer sg13g2_buf_4 -distance_between_buffers 100 \
    -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival in ns at a pin, midway between early and late
proc arrival {pin clock scene} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [expr {[dict get $times $clock $scene] * 1e9}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Register pins below a net, through buffers
proc sinks_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Tree nets below a net, through buffers, with their depth
proc tree_nets {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net depth]
        lappend found $net $depth
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet] [expr {$depth + 1}]
            }
        }
    }
    return $found
}

proc mean_arrival {pins clock scene} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin $clock $scene]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A clock buffer at a place in microns, driven from a net; returns its output net
proc add_buffer {name master input_net x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# Clock gates onto the register tree. The tree builder treats a clock gate
# like a macro and gives it an early tree of its own, which put the gates
# 0.6 ns ahead of the registers in the trial and cost the row enables their
# gating check. Each gate moves to a net of the register tree: the row and
# slot gates, whose own trees are shallow, to the nearest leaf with room, and
# the frame hold gate, whose tree is four deep and whose enable is a flop, to
# a net early enough to keep its 384 flops at the register mean.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set gated {}
foreach gate $gates {
    foreach iterm [sinks_below [[$gate findITerm GCLK] getNet]] {
        dict set gated [[$iterm getInst] getName] 1
    }
}

# Register tree: from the root net behind the port, every net that reaches a
# flop that no gate clocks
set register_nets {}
set leaf_nets {}
foreach {net depth} [tree_nets $core_clock_net] {
    set direct 0
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && ![dict exists $gated [$inst getName]]} {
            set direct 1
        }
    }
    if {[driver $net] ne ""} {
        dict set register_nets $net $depth
        if {$direct} {
            dict set leaf_nets $net 1
        }
    }
}
# Nets of the tree that reach only gates are the gates' own early tree
set gate_tree {}
foreach net [dict keys $register_nets] {
    set reaches_flop 0
    foreach iterm [sinks_below $net] {
        if {[regexp {^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]]} {
            set reaches_flop 1
            break
        }
    }
    if {!$reaches_flop} {
        dict set gate_tree $net 1
        dict unset register_nets $net
        dict unset leaf_nets $net
    }
}
# A net that also drives buffers of the level below is a branch, whatever
# flops hang on it
set branch_nets {}
foreach net [dict keys $leaf_nets] {
    foreach iterm [loads $net] {
        if {[is_buffer [$iterm getInst]]} {
            dict unset leaf_nets $net
            dict set branch_nets $net 1
            break
        }
    }
}
puts "register tree: [dict size $register_nets] nets, [dict size $leaf_nets] leaves; gate tree: [dict size $gate_tree] nets"

# A buffer out of its net: its loads go to its input net
proc bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [loads $output] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# The tree builder puts one buffer right after each gate and splits below it.
# The gate can drive the split itself, which takes one level off the delay
# between the gate and its flops.
set bypassed 0
foreach gate $gates {
    set first [loads [[$gate findITerm GCLK] getNet]]
    if {[llength $first] != 1 || ![is_buffer [[lindex $first 0] getInst]]} {
        continue
    }
    set root [[lindex $first 0] getInst]
    if {[llength [loads [[$root findITerm X] getNet]]] <= 8} {
        bypass $root
        incr bypassed
    }
}
puts "$bypassed gates drive their first split themselves"

# The tree builder gave those splits sg13g2_buf_16, whose input load slows
# the weak gate cell by about 0.2 ns at slow. A split of six flops or fewer
# needs no more than sg13g2_buf_4, and up to eight sg13g2_buf_8.
set resized 0
foreach gate $gates {
    foreach iterm [loads [[$gate findITerm GCLK] getNet]] {
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
            continue
        }
        set fanout [llength [loads [[$inst findITerm X] getNet]]]
        set master [expr {$fanout <= 6 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
        if {$fanout <= 8 && [[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr resized
        }
    }
}
puts "$resized splits below the gates resized"

proc room {net} {
    return [expr {8 - [llength [loads $net]]}]
}

# Row and slot gates to the nearest leaf with room
set report [open $build/reports/clock_gates.txt w]
puts $report "gate sinks net distance_um"
set deep_gates {}
foreach gate $gates {
    set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] > 64} {
        lappend deep_gates $gate
        continue
    }
    set place [centre $gate]
    set best ""
    foreach net [dict keys $leaf_nets] {
        if {[room $net] < 1} {
            continue
        }
        set away [distance $place [centre [[driver $net] getInst]]]
        if {$best eq "" || $away < [lindex $best 1]} {
            set best [list $net $away]
        }
    }
    if {$best eq ""} {
        error "no leaf of the register tree has room for [$gate getName]"
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    puts $report [format "%s %d %s %.0f" [$gate getName] [llength $sinks] [[lindex $best 0] getName] [lindex $best 1]]
}

# The tree builder leaves a few flops on branch nets beside the buffers of
# the level below, up to 400 um from a buf_16 driver. One such pin saw
# 415 ps of clock slew at typical against a limit of 150. Each gets a leaf
# buffer of its own beside it, which also gives it the same number of stages
# as its neighbours. Moving them onto the nearest leaf with room was tried
# first and hung them up to 530 um from a buf_4.
set strays 0
foreach net [dict keys $branch_nets] {
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [centre $inst] x y
        set leaf [add_buffer clock_leaf_stray_$strays sg13g2_buf_4 $net $x $y]
        $iterm disconnect
        $iterm connect $leaf
        dict set leaf_nets $leaf 1
        dict set register_nets $leaf [expr {[dict get $register_nets $net] + 1}]
        puts $report [format "%s 1 %s 0" [$inst getName] [$leaf getName]]
        incr strays
    }
}
puts "$strays flops on branch nets given leaf buffers of their own"

# The gates' early tree is unloaded now, but for the path to the deep gate
proc remove_unloaded {nets} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach net [dict keys $nets] {
            if {[llength [loads $net]] == 0} {
                set source [driver $net]
                dict unset nets $net
                odb::dbNet_destroy $net
                if {$source ne ""} {
                    odb::dbInst_destroy [$source getInst]
                    incr removed
                }
                set again 1
            }
        }
    }
    return [list $removed $nets]
}
lassign [remove_unloaded $gate_tree] removed gate_tree
puts "removed $removed buffers of the gates' early tree"

# The tree builder delayed the whole register tree to meet the gates' early
# tree. With the gates on the register tree those delay buffers only add
# insertion delay.
set delays 0
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]] && [dict exists $register_nets [[$inst findITerm X] getNet]]} {
        dict unset register_nets [[$inst findITerm X] getNet]
        bypass $inst
        incr delays
    }
}
puts "removed $delays delay buffers at the root of the register tree"
estimate_parasitics -placement

set register_pins {}
foreach net [dict keys $leaf_nets] {
    foreach iterm [loads $net] {
        if {[regexp {^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]] && ![dict exists $gated [[$iterm getInst] getName]]} {
            lappend register_pins [pin_name $iterm]
        }
    }
}
set mean_slow [mean_arrival $register_pins core_clk slow]
puts [format "ungated register mean at slow %.3f ns over %d flops" $mean_slow [llength $register_pins]]

# The deep gate keeps the branch that the tree builder made for it, which
# has repeaters over the long way to the frame builder. With the other gates
# gone the branch is a chain, and every other repeater comes off it (or
# buffer stages go on) until its flops sit at the register mean.
foreach gate $deep_gates {
    set sinks [lmap iterm [sinks_below [[$gate findITerm GCLK] getNet]] {pin_name $iterm}]
    set removed 0
    set added 0
    for {set round 0} {$round < 12} {incr round} {
        set late [expr {[mean_arrival $sinks core_clk slow] - $mean_slow}]
        if {abs($late) < 0.06} {
            break
        }
        if {$late > 0} {
            set path {}
            set source [driver [[$gate findITerm CLK] getNet]]
            while {$source ne "" && [is_buffer [$source getInst]]} {
                set inst [$source getInst]
                if {[llength [loads [[$inst findITerm X] getNet]]] == 1} {
                    set path [linsert $path 0 $inst]
                }
                set source [driver [[$inst findITerm A] getNet]]
            }
            # A repeater comes off only where the joined wire stays under
            # 300 um, since longer ones broke the clock slew limit at typical
            set index ""
            for {set k [expr {$removed + 1}]} {$k < [llength $path] - 1} {incr k} {
                set joined [expr {[distance [centre [lindex $path [expr {$k - 1}]]] [centre [lindex $path $k]]] \
                    + [distance [centre [lindex $path $k]] [centre [lindex $path [expr {$k + 1}]]]]}]
                if {$joined < 300.0} {
                    set index $k
                    break
                }
            }
            if {$index eq ""} {
                break
            }
            dict unset gate_tree [[[lindex $path $index] findITerm X] getNet]
            bypass [lindex $path $index]
            incr removed
        } else {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$gate getName]/CLK] \
                -location [centre $gate] -buffer_name hold_gate_delay_$added -net_name hold_gate_delay_$added
            incr added
        }
        estimate_parasitics -placement
    }
    puts $report [format "%s %d flops, %d repeaters off its branch, %d stages on, flops %.3f ns off the mean" \
        [$gate getName] [llength $sinks] $removed $added [expr {[mean_arrival $sinks core_clk slow] - $mean_slow}]]
}
close $report
lassign [remove_unloaded $gate_tree] removed gate_tree
puts "removed $removed more buffers of the gates' early tree"
estimate_parasitics -placement

# Early branch: a driver beside the clock pin, a buffer at the middle of the
# macro column's west end, and one buffer per lane in its channel, below the
# A_CLK pins that the lane's two banks turn towards each other.
set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_x [expr {[[$pin getBBox] xMin] / double($dbu)}]
set lanes {}
foreach inst [sram_instances] {
    regexp {slice_port_?(\d+)\W} [$inst getName] -> link
    dict lappend lanes $link $inst
}
set clock_x [expr {[[[[lindex [sram_instances] 0] findITerm A_CLK] getBBox] xMin] / double($dbu)}]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set root_net [add_buffer sram_clock_root sg13g2_buf_16 $core_clock_net $pin_x 20.0]
set trunk_net [add_buffer sram_clock_trunk sg13g2_buf_16 $root_net $clock_x $middle_y]
dict for {link banks} $lanes {
    set boxes [lmap bank $banks {$bank getBBox}]
    set lane_y [expr {([[lindex $boxes 0] yMin] + [[lindex $boxes 1] yMax]) / 2.0 / $dbu}]
    if {[[lindex $boxes 0] yMin] < [[lindex $boxes 1] yMin]} {
        set lane_y [expr {([[lindex $boxes 1] yMin] + [[lindex $boxes 0] yMax]) / 2.0 / $dbu}]
    }
    set lane_net [add_buffer sram_clock_lane_$link sg13g2_buf_8 $trunk_net $clock_x $lane_y]
    foreach bank $banks {
        [$bank findITerm A_CLK] connect $lane_net
    }
}
estimate_parasitics -placement

# How far the SRAM clock runs ahead of the register mean, on average. The
# mean over every register, gated ones too, is the one that the port budgets
# use, and the SRAM branch doesn't move it.
set register_mean [mean_clock_arrival core_clk slow]
proc sram_lead {scene} {
    set pins [lmap inst [sram_instances] {string cat [$inst getName] /A_CLK}]
    return [expr {$::register_mean - [mean_arrival $pins core_clk $scene]}]
}

# The branch is built too early on purpose. Buffers ahead of the trunk
# buffer, where the wires are short, bring the lead down to about 1.2 ns at
# slow, each by 0.11 to 0.14 ns.
# The stages that surely fit go in at once, the last ones one by one.
set lead_goal 1.2
set stage_delay 0.14
proc sram_stage {stage} {
    set trunk [[ord::get_db_block] findInst sram_clock_trunk]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [[[$trunk findITerm A] getNet] getName] \
        -location [list [expr {$::clock_x - 10.0 * ($stage + 1)}] $::middle_y] \
        -buffer_name sram_clock_delay_$stage -net_name sram_clock_delay_$stage
}
set lead [sram_lead slow]
set stage 0
# Each measure follows legalization: once the placer moved two stages from
# channel 2 into channel 1, and the 500 um detour cost 0.22 ns of lead.
for {} {$stage < int(($lead - $lead_goal) / $stage_delay)} {incr stage} {
    sram_stage $stage
}
detailed_placement
estimate_parasitics -placement
for {} {$stage < 16 && [set lead [sram_lead slow]] > $lead_goal + 0.06} {incr stage} {
    puts [format "SRAM clock %.3f ns ahead at slow, adding delay stage %d" $lead $stage]
    sram_stage $stage
    detailed_placement
    estimate_parasitics -placement
}
puts [format "SRAM clock %.3f ns ahead at slow after %d delay stages" [sram_lead slow] $stage]

# Link trees. Word 0's write and the core's first synchronizer stage must
# see the two clocks within the alignment window's allowance, so each link
# tree is delayed at its root until its pointer flops clock with the core
# clock at that link's synchronizer. The gap is measured at slow; it scales
# with cell delay at fast.
set pointer_pins {}
foreach inst [$block getInsts] {
    if {![regexp {^u_elastic_buffer_(\d)\.pointer_sync\.stage1} [$inst getName] -> link]} {
        continue
    }
    set source [[driver [[$inst findITerm D] getNet]] getInst]
    while {[is_buffer $source]} {
        set source [[driver [[$source findITerm A] getNet]] getInst]
    }
    dict lappend pointer_pins $link,core "[$inst getName]/CLK"
    dict lappend pointer_pins $link,link "[$source getName]/CLK"
}
foreach link {0 1 2 3} {
    if {![dict exists $pointer_pins $link,core] || [llength [dict get $pointer_pins $link,core]] != 3} {
        error "link $link: expected 3 first synchronizer stages"
    }
}
proc link_gap {link scene} {
    return [expr {[mean_arrival [dict get $::pointer_pins $link,link] link${link}_clk $scene] \
        - [mean_arrival [dict get $::pointer_pins $link,core] core_clk $scene]}]
}
set link_goal 0.0
foreach link {0 1 2 3} {
    set port_net [[$block findBTerm link${link}_clk] getNet]
    set pin [lindex [[$block findBTerm link${link}_clk] getBPins] 0]
    set pin_y [expr {[[$pin getBBox] yMin] / double($dbu)}]
    set gap [link_gap $link slow]
    set stage 0
    for {} {$stage < 32 && ($stage < int(($link_goal - $gap) / $stage_delay) \
            || [link_gap $link slow] < $link_goal - 0.06)} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net [$port_net getName] \
            -location [list [expr {20.0 + 6.0 * $stage}] $pin_y] \
            -buffer_name link${link}_clock_delay_$stage -net_name link${link}_clock_delay_$stage
        if {$stage + 1 >= int(($link_goal - $gap) / $stage_delay)} {
            estimate_parasitics -placement
        }
    }
    puts [format "link %d: %d delay stages, link tree minus core at the synchronizer %.3f ns" \
        $link $stage [link_gap $link slow]]
}

detailed_placement
estimate_parasitics -placement

# Clock report: SRAM lead, link gaps and gate arrivals at each corner
set report [open $build/reports/clock_tree.txt w]
foreach scene {slow fast} {
    set mean [mean_clock_arrival core_clk $scene]
    puts $report [format "%s register mean %.3f ns" $scene $mean]
    foreach inst [sram_instances] {
        set at [arrival "[$inst getName]/A_CLK" core_clk $scene]
        puts $report [format "%s %-32s SRAM clock %.3f ns, ahead by %.3f ns" $scene [$inst getName] $at [expr {$mean - $at}]]
    }
    foreach link {0 1 2 3} {
        puts $report [format "%s link %d tree minus core tree at the pointer synchronizer %.3f ns" $scene $link [link_gap $link $scene]]
    }
    set early {}
    foreach gate $gates {
        lappend early [expr {$mean - [arrival "[$gate getName]/CLK" core_clk $scene]}]
    }
    puts $report [format "%s clock gates ahead of the register mean: %.3f to %.3f ns" $scene \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
close $report
puts [read [set in [open $build/reports/clock_tree.txt]]]
close $in

report_clock_skew -setup -digits 3
timing_report 4_1_timing.rpt

save_stage 4_1_cts.odb
