# Timing repair on extracted parasitics, and the router once more for the
# nets that it touched. On this block the global router's estimate gave long
# nets half the capacitance that extraction finds (0.181 pF against 0.388 pF
# on one net of the read-word index), so setup that was met at global route
# missed by 1.4 ns once routed.

source flow/load.tcl
source flow/tree.tcl
read_db $build/5_2_route.odb
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# Parasitics from a session of its own, which leaves the router's patches
# in this one
exec env EXTRACT_DB=5_2_route.odb EXTRACT_NAME=5_3_routed openroad -exit -no_init -threads 8 \
    -log $build/logs/5_3_extract.log flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build/objects/5_3_routed_slow.spef
read_spef -corner fast $build/objects/5_3_routed_fast.spef
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
read_spef -corner slow $build/objects/5_3_routed_slow.spef
read_spef -corner fast $build/objects/5_3_routed_fast.spef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use $withdrawn
puts "routed, before repair"
corner_report

# Where every cell stands before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
detailed_placement
check_placement

# Nets of new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt

file delete -force $build/reports/5_3_route_drc.rpt
detailed_route -output_drc $build/reports/5_3_route_drc.rpt -verbose 1
if {[check_antennas -report_file $build/reports/5_3_antenna_0.rpt] > 0} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route -output_drc $build/reports/5_3_route_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/5_3_antenna.rpt
set markers 0
if {[file exists $build/reports/5_3_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [set in [open $build/reports/5_3_route_drc.rpt]]]]
    close $in
}
puts "router violations: $markers"

save_stage 5_3_repair.odb
