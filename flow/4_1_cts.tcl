# Clock trees, with the SRAMs' clock pins on an early branch of core_clk.
# The read path needs the SRAM clock about 1.2 ns ahead of the register mean
# at slow, which also covers the SRAM's input hold without hold buffers. The
# tree builder would put the SRAMs on the register tree, so their clock pins
# are taken off before it runs and hung on a branch of their own after it.

source flow/load.tcl
load_stage 3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# SRAM clock pins off the core clock net
set core_clock_net [[$block findBTerm core_clk] getNet]
foreach inst [sram_instances] {
    [$inst findITerm A_CLK] disconnect
}

# The kit's fanout limit of 8 binds the tree too
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100
set_propagated_clock [all_clocks]

# Early branch: a driver beside the clock pin, a buffer at the middle of the
# macro column's west end, and one buffer per lane in its channel, below the
# A_CLK pins that the lane's two banks turn towards each other.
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
set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_x [expr {[[$pin getBBox] xMin] / double($dbu)}]
set lanes {}
foreach inst [sram_instances] {
    regexp {slice_port_?(\d+)\W} [$inst getName] -> link
    dict lappend lanes $link $inst
}
set column_box [[lindex [sram_instances] 0] getBBox]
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
# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# How far the SRAM clock runs ahead of the register mean, on average
proc sram_lead {scene} {
    set mean [mean_clock_arrival core_clk $scene]
    set total 0.0
    foreach inst [sram_instances] {
        set pin [get_pins [$inst getName]/A_CLK]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $scene]
        set total [expr {$total + $mean - $arrival * 1e9}]
    }
    return [expr {$total / [llength [sram_instances]]}]
}

# The branch is built too early on purpose. Buffers ahead of the trunk
# buffer, where the wires are short, bring the lead down to about 1.2 ns at slow.
set lead_goal 1.2
for {set stage 0} {$stage < 8 && [sram_lead slow] > $lead_goal + 0.1} {incr stage} {
    puts [format "SRAM clock %.3f ns ahead at slow, adding delay stage %d" [sram_lead slow] $stage]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [[[[$block findInst sram_clock_trunk] findITerm A] getNet] getName] \
        -location [list [expr {$clock_x - 10.0 * ($stage + 1)}] $middle_y] \
        -buffer_name sram_clock_delay_$stage -net_name sram_clock_delay_$stage
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# SRAM clock offset from the register mean, at each corner
set report [open $build/reports/sram_clock.txt w]
foreach scene {slow fast} {
    set mean [mean_clock_arrival core_clk $scene]
    foreach inst [sram_instances] {
        set pin [get_pins [$inst getName]/A_CLK]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $scene]
        puts $report [format "%s %-32s register mean %.3f ns, SRAM %.3f ns, ahead by %.3f ns" \
            $scene [$inst getName] $mean [expr {$arrival * 1e9}] [expr {$mean - $arrival * 1e9}]]
    }
}
close $report
puts [read [set in [open $build/reports/sram_clock.txt]]]
close $in

report_clock_latency -clocks core_clk -scenes slow -digits 3
report_clock_skew -setup -digits 3
timing_report 4_1_timing.rpt

save_stage 4_1_cts.odb
