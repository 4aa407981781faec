# Pins in the documented order (Hotelier-TPG pin order). Links on the west
# edge, each link's group centred on its own lane, frames on the east edge
# about the middle, timing controls and scan on the south edge just west of
# the macro column, where slice control sits.

source flow/load.tcl
load_stage 2_3_macro_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Horizontal pins on Metal3 tracks (0.42 um), vertical ones on Metal2 tracks (0.48 um)
set track_y 0.42
set track_x 0.48
set pin_length 1.0
set pin_width 0.3

proc bus {name first last} {
    set step [expr {$first > $last ? -1 : 1}]
    set bits {}
    for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc place_west_east {names x top pitch} {
    set y $top
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] \
            -pin_size [list $::pin_length $::pin_width]
        set y [expr {$y - $pitch}]
    }
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# West, north to south: link 0 to 3, each clock, reset and data 71 down to 0.
# A group is centred on its lane's channel, between bank 0 and bank 1.
set pitch [expr {9 * $track_y}]
foreach inst [sram_instances] {
    regexp {slice_port_?(\d+)\W.*bank_?(\d+)\W} [$inst getName] -> link bank
    set edge($link,$bank) [expr {$bank == 0 ? [[$inst getBBox] yMin] : [[$inst getBBox] yMax]}]
}
for {set link 0} {$link < 4} {incr link} {
    set names [concat link${link}_clk link${link}_rst_n [bus link${link}_data 71 0]]
    set centre [expr {($edge($link,0) + $edge($link,1)) / 2.0 / $dbu}]
    set top [snap [expr {$centre + $pitch * ([llength $names] - 1) / 2.0}] $track_y]
    place_west_east $names [expr {$pin_length / 2}] $top $pitch
}

# East, north to south: frame_valid, frame_start, frame data 127 down to 0
set names [concat frame_valid frame_start [bus frame_data 127 0]]
set centre [expr {($core_ly + $core_uy) / 2.0}]
set top [snap [expr {$centre + $pitch * ([llength $names] - 1) / 2.0}] $track_y]
place_west_east $names [expr {$die_ux - $pin_length / 2}] $top $pitch

# South, west to east, ending 20 um west of the macro column
set names [concat core_rst_n core_clk crossing_strobe counter_reset test_mode scan_en \
    [bus scan_in 0 11] [bus scan_out 0 11]]
set column_x [expr {[[[lindex [sram_instances] 0] getBBox] xMin] / double($dbu)}]
set pitch [expr {10 * $track_x}]
set x [snap [expr {$column_x - 20.0 - $pitch * ([llength $names] - 1)}] $track_x]
foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length]
    set x [expr {$x + $pitch}]
}

# Every port must have found its place
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
        error "[$bterm getName] has no place"
    }
}

save_stage 2_4_pin_place.odb
