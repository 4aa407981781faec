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
save_stage eco_4_routed.odb

# Rounds of repair on extracted parasitics, each in sessions of its own,
# since a rerouted net can come back with a detour that the estimate before
# routing never saw. A round with nothing to repair ends them.
set current eco_4_routed.odb
for {set round 1} {$round <= 5} {incr round} {
    set name eco_4_round_$round
    file delete -force $eco/objects/$name.odb.clean
    exec env EXTRACT_DB=$eco/$current EXTRACT_NAME=$name openroad -exit -no_init -threads $::env(THREADS) \
        -log $eco/logs/${name}_extract.log flow/eco/extract.tcl >@ stdout 2>@ stderr
    exec env ECO_INPUT=$current ECO_OUTPUT=objects/$name.odb ECO_SPEF=$name openroad -exit -no_init \
        -threads $::env(THREADS) -log $eco/logs/$name.log flow/eco/eco_post_repair.tcl >@ stdout 2>@ stderr
    set current objects/$name.odb
    if {[file exists $eco/objects/$name.odb.clean]} {
        break
    }
}
file copy -force $eco/$current $eco/eco_4_route.odb
