# One round of the last repairs, in a session of its own: the routed
# database's parasitics at every corner, then slew, capacitance, setup and
# hold repair, and the router for the nets that changed. A round that finds
# nothing to repair copies its input to its output and leaves a mark.

source flow/load.tcl
source flow/tree.tcl
set input $::env(ROUND_INPUT)
set output $::env(ROUND_OUTPUT)
set name [file rootname [file tail $output]]
read_db $build/$input
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
extract_current ${name}_routed
corner_report
set misses [electrical_report]
clock_slew_report
set setup [worst_slack_all max]
set hold [worst_slack_all min]
puts [format "%s: %d electrical misses, setup %.3f ns, hold %.3f ns" $input $misses $setup $hold]

# A little kept in hand against sign-off's own extraction
if {$misses == 0 && $setup >= 0.05 && $hold >= 0.02} {
    puts "nothing to repair"
    file copy -force $build/$input $build/$output
    close [open $build/$output.clean w]
    exit
}

set before [cell_places]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
split_heavy_nets
repair_timing -setup -setup_margin 0.15 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
place_changed $before
reroute_changed $before $name
repair_routed_antennas $name
router_markers $name
save_stage $output
