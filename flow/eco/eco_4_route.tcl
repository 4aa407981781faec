# Detailed routing of the nets that the ECO touched, and antennas

source flow/eco/load.tcl
read_db $eco/eco_3_shift.odb
if {![grt::have_routes]} {
    error "eco_3_shift.odb holds no global routes"
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file delete -force $eco/reports/eco_4_route_drc.rpt
detailed_route -output_drc $eco/reports/eco_4_route_drc.rpt -verbose 1

# Diodes go beside the gates with every unchanged cell locked, at most twice
set frozen [frozen_places]
for {set round 0} {$round < 2 && [check_antennas -report_file $eco/reports/eco_4_antenna_$round.rpt] > 0} {incr round} {
    set locked [lock_unchanged $frozen]
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    unlock $locked
    detailed_route -output_drc $eco/reports/eco_4_route_drc.rpt -verbose 1
}
check_antennas -report_file $eco/reports/eco_4_antenna.rpt
check_placement

set markers 0
if {[file exists $eco/reports/eco_4_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [set in [open $eco/reports/eco_4_route_drc.rpt]]]]
    close $in
}
puts "router violations: $markers"

save_stage eco_4_route.odb
