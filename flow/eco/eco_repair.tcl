# Timing repair under the kit update in one mode, on the frozen wiring's
# parasitics extracted by the update's rules. Only swapped, new and resized
# cells may move: every other cell is locked while the placer legalizes.

source flow/eco/load.tcl
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
load_mode $eco/$input $mode frozen
set block [ord::get_db_block]
puts "$input in mode $mode, before repair"
scene_report before

# Fill goes, so that the wider swapped cells and new buffers find room. The
# final stage fills again.
remove_fillers

set frozen [frozen_places]

# The same layers and adjustments as the frozen global route
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 6
puts "after repair, before legalization"
scene_report repaired

# Cells that stand as in the frozen database are locked. Swapped, resized
# and new cells are free.
set locked [lock_unchanged $frozen]
puts "[llength $locked] cells locked for legalization"
detailed_placement
unlock $locked
check_placement

global_route -end_incremental -congestion_report_file $eco/reports/[file rootname $output]_congestion.rpt

# Nets of every cell that differs from the frozen database lose their wires
# and are routed again, swapped cells too, since their pins are elsewhere
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name] && [dict get $frozen $name] eq [place_of $inst]} {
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

save_stage $output
