# Timing repair on extracted parasitics, and the router once more for the
# nets that it touched. On this block the global router's estimate gave long
# nets half the capacitance that extraction finds (0.181 pF against 0.388 pF
# on one net of the read-word index), so setup that was met at global route
# missed by 1.4 ns once routed.

source flow/load.tcl
source flow/tree.tcl
read_db $build/5_2_route.odb
extract_current 5_3_routed
puts "routed, before repair"
corner_report
electrical_report

# Slew and capacitance keep a tenth in hand, since the nets that the
# repair touches are routed again afterwards. Setup keeps 0.15 ns at slow
# for the kit update, whose 8% more wire capacitance the ECO must absorb.
set before [cell_places]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.15 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
place_changed $before
reroute_changed $before 5_3

repair_routed_antennas 5_3
router_markers 5_3

save_stage 5_3_repair.odb
