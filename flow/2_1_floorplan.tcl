# Outline from the measured cell area, rows and tracks

source flow/load.tcl
load_stage 1_synth.odb
set block [ord::get_db_block]

# ABC's buffers go before anything is measured
remove_buffers

# Cell area as it will be placed. Each flop is counted as its scan twin,
# and the clock tree and timing repair add 15 to 20% on this kit.
set utilization 0.56
set growth 1.175
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [expr {[$master getHeight] / 1e3}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]

# The column of eight macros sets the core height. Each macro's lower edge
# sits on a row, the outer two flush with the core's north and south edges,
# so a channel grows in steps of one row and the height in steps of four.
set site_width 0.48
set row_height 3.78
set channel_base [expr {$row_height - fmod($macro_height, $row_height)}]
set lane_gap [expr {$channel_base < 4.0 ? $channel_base + $row_height : $channel_base}]
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]

# Die of 3:2, long side east-west
set height_goal [expr {sqrt($core_area / 1.5)}]
set best ""
for {set rows 0} {$rows < 200} {incr rows} {
    set channel [expr {$channel_base + $rows * $row_height}]
    set core_height [expr {8 * $macro_height + 3 * $lane_gap + 4 * $channel}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    set core_width [expr {floor((1.5 * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
    set error [expr {abs($core_width * $core_height - $core_area)}]
    if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $channel $core_width $core_height]
    }
}
lassign $best error channel core_width core_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set planned [expr {($cell_area * $growth + $macro_area) / ($core_width * $core_height)}]
puts [format "cell area %.0f um2 (scan), macros %.0f um2, growth %.3f" $cell_area $macro_area $growth]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, channel %.2f um, lane gap %.2f um" \
    $die_width $die_height $core_width $core_height $channel $lane_gap]
puts [format "planned utilization %.1f%%, at placement %.1f%%" [expr {100 * $planned}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The rows end one fraction of a row below the macro column's top, and the
# floorplan snaps the core to them. Give the core back its full height, so
# that the northern macro stands flush with its edge on a row of its own.
set dbu [$block getDbUnitsPerMicron]
set core_box [odb::Rect]
$core_box init [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}] \
    [expr {round(($margin_x + $core_width) * $dbu)}] [expr {round(($margin_y + $core_height) * $dbu)}]
$block setCoreArea $core_box

# Tracks on the cells' own grid. The platform's pitches miss it on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals stay on Metal2 to Metal5 (Metal1 only inside cells). The range is
# kept in the database, so every later stage has it.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

save_stage 2_1_floorplan.odb
