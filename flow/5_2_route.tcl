# Detailed routing

source flow/load.tcl
read_db $build/5_1_grt.odb
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file delete -force $build/reports/5_2_route_drc.rpt
detailed_route \
    -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Antennas that the routes made, at most twice more
for {set round 0} {$round < 2 && [check_antennas -report_file $build/reports/5_2_antenna_$round.rpt] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_route \
        -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/5_2_antenna.rpt

# The router's own count of what it left
set markers 0
if {[file exists $build/reports/5_2_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [set in [open $build/reports/5_2_route_drc.rpt]]]]
    close $in
}
puts "router violations: $markers"

save_stage 5_2_route.odb
