# One round of repair on the routed ECO database, on its own extracted
# parasitics under the update, in a session of its own. A round that finds
# nothing to repair writes its input on as its output and says so.

source flow/eco/load.tcl
source flow/tree.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
load_mode $eco/$input merged $::env(ECO_SPEF)

# Shift-mode hold at the scan ports, which the functional constraints leave
# out, as in the frozen flow
source flow/scan_hold.sdc

scene_report "$input routed"
foreach corner {slow typ fast} {
    report_check_types -max_slew -max_capacitance -scene $corner -violators -digits 3
}
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set setup ""
set hold ""
foreach {delay name} {max setup min hold} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {[set $name] eq "" || $slack < [set $name]} {
            set $name $slack
        }
    }
}
puts [format "%s: %d electrical misses, setup %.3f ns, hold %.3f ns" $input $misses $setup $hold]
if {$misses == 0 && $setup >= 0.02 && $hold >= 0.02} {
    puts "nothing to repair"
    file copy -force $eco/$input $eco/$output
    set done [open $eco/$output.clean w]
    close $done
    exit
}

# Only new and resized cells move
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [place_of $inst]
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
split_heavy_nets $eco/reports
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 6
set locked [lock_unchanged $before]
detailed_placement
unlock $locked
check_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [place_of $inst]} {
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
global_route -end_incremental
set report $eco/reports/[file rootname [file tail $output]]_drc.rpt
file delete -force $report
detailed_route -output_drc $report -verbose 1
if {[check_antennas] > 0} {
    set locked [lock_unchanged $before]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    unlock $locked
    detailed_route -output_drc $report -verbose 1
}
save_stage $output
