# Cell count of the synthesized netlist, with ABC's buffers and the tie cells apart

set db [ord::get_db]
read_db $::env(TPG_BUILD)/1_synth.odb

set counts [dict create total 0 buffer 0 tie 0 flop 0 clock_gate 0 macro 0 logic 0]
set area [dict create total 0 buffer 0 tie 0 flop 0 clock_gate 0 macro 0 logic 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^sg13g2_buf_} $name]} {
        set kind buffer
    } elseif {[regexp {^sg13g2_tie} $name]} {
        set kind tie
    } elseif {[regexp {^sg13g2_s?df} $name]} {
        set kind flop
    } elseif {[regexp {gcp_} $name]} {
        set kind clock_gate
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict incr counts total
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    dict set area total [expr {[dict get $area total] + $cell_area}]
}

set without [expr {[dict get $counts total] - [dict get $counts buffer] - [dict get $counts tie]}]
puts [format "%-12s %8s %12s" kind cells area_um2]
foreach kind {flop clock_gate logic buffer tie macro total} {
    puts [format "%-12s %8d %12.0f" $kind [dict get $counts $kind] [dict get $area $kind]]
}
puts [format "%-12s %8d" "total without buffers and ties" $without]
