# Global routing, timing repair on its parasitics, and antenna repair

source flow/load.tcl
source flow/tree.tcl
load_routed_stage 4_cts.odb -placement
set_dont_use $withdrawn

# Signals on Metal2 to Metal5. Metal1 stays inside the cells and the two top
# metals carry only the grid. Metal2 and Metal3 are kept well below their
# track count, which spares the detailed router most of its crowding there.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

foreach report [glob -nocomplain $build/reports/5_1_congestion*.rpt] {
    file delete $report
}
global_route -congestion_iterations 30 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
timing_report 5_1_timing_before_repair.rpt

# Repair on the routes' parasitics, then route the cells that moved. Two
# rounds: in the first, hold buffers and legalization reroute nets that the
# second must repair again, as a net that detoured round the macro column's
# east end broke its slew limit and a slot register's setup by 0.34 ns.
for {set round 1} {$round <= 2} {incr round} {
    repair_design
    repair_timing -setup -setup_margin 0.1 -repair_tns 50
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair_$round.rpt
    estimate_parasitics -global_routing
    puts "after repair round $round"
    corner_report
}

# Antennas, then the diodes' own nets once more
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_antenna.rpt
check_placement

estimate_parasitics -global_routing
timing_report 5_1_timing.rpt
corner_report
sram_hold_report 5_1_sram_hold.txt
cell_report 5_1_cells.txt

save_stage 5_1_grt.odb
