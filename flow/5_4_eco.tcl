# Last repairs on the routed database, at every corner on extracted
# parasitics, in rounds. The antenna diodes go in first, so that the
# electrical repair sees the nets as they will stay. Each round reroutes
# only the nets that it touched, and a rerouted net can come back with a
# detour (one in run 15 took 0.63 pF and cost 0.72 ns of setup), so the next
# round extracts again and repairs what the last one left. A round with
# nothing left to repair ends the stage.

source flow/load.tcl
source flow/tree.tcl
read_db $build/5_3_repair.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
repair_routed_antennas 5_4_start

for {set round 1} {$round <= 3} {incr round} {
    extract_current 5_4_round_$round [expr {$round == 1}]
    puts "round $round, before repair"
    corner_report
    set misses [electrical_report]
    clock_slew_report
    set setup [worst_slack_all max]
    set hold [worst_slack_all min]
    puts [format "round %d: %d electrical misses, setup %.3f ns, hold %.3f ns" $round $misses $setup $hold]
    # A little kept in hand against sign-off's own extraction
    if {$misses == 0 && $setup >= 0.05 && $hold >= 0.02} {
        break
    }

    set before [cell_places]
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.15 -repair_tns 100
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
    place_changed $before
    reroute_changed $before 5_4_round_$round
    repair_routed_antennas 5_4_round_$round
    router_markers 5_4_round_$round
}

save_stage 5_4_eco.odb
