# Slice memories in one column of four lanes, link 0 in the north. In lane L
# bank 0 stands R0 above the lane's channel with its pins facing south, and
# bank 1 stands MX below it with its pins facing north, so the two banks' pins
# meet bit for bit across the channel.

source flow/load.tcl
load_stage 2_2_scan_replace.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Lanes by link and bank, from the instance names
set lanes {}
foreach inst [sram_instances] {
    if {![regexp {slice_port_?(\d+)\W.*bank_?(\d+)\W} [$inst getName] -> link bank]} {
        error "[$inst getName]: no link and bank in the name"
    }
    dict set lanes $link $bank $inst
}
if {[llength [sram_instances]] != 8 || [lsort -integer [dict keys $lanes]] ne {0 1 2 3}} {
    error "expected two banks for each of links 0 to 3, found [llength [sram_instances]] macros"
}
set macro_master [[lindex [sram_instances] 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Which side each cell belongs to. Flops keep their module path in the name.
# Logic that ABC renamed takes the side of the first named cell it drives.
set west_units {link_input|elastic_buffer|calibration|config_decoder|slice_control|u_link|u_core_reset}
set east_units {tower_summer|zero_suppressor|frame_builder}
proc side_of_name {name} {
    regsub {\$.*} $name {} path
    if {[regexp slice_port $path]} {
        return channel
    } elseif {[regexp $::east_units $path]} {
        return east
    } elseif {[regexp $::west_units $path]} {
        return west
    }
    return ""
}

proc side_of {inst} {
    set name [$inst getName]
    if {[info exists ::side($name)]} {
        return $::side($name)
    }
    set ::side($name) [side_of_name $name]
    if {$::side($name) ne ""} {
        return $::side($name)
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isCore]} {
                set found [side_of [$load getInst]]
                if {$found ne ""} {
                    set ::side($name) $found
                    return $found
                }
            }
        }
    }
    return ""
}

set area [dict create west 0.0 east 0.0 channel 0.0 "" 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set cell_side [side_of $inst]
    dict set area $cell_side [expr {[dict get $area $cell_side] + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cell area west %.0f, east %.0f, channels %.0f, unassigned %.0f um2" \
    [dict get $area west] [dict get $area east] [dict get $area channel] [dict get $area ""]]

# The column sits so that the free areas west and east keep the ratio of the
# cell area that each side needs.
set west_share [expr {[dict get $area west] / ([dict get $area west] + [dict get $area east])}]
set free_width [expr {$core_ux - $core_lx - $macro_width}]
set column_x [expr {$core_lx + round($free_width * $west_share / $site_width) * $site_width}]
puts [format "macro column at x %.2f, west share %.3f" $column_x $west_share]

# Lanes from the north. The lower edges fall on rows because the floorplan
# sized the core for it.
set lane_gap [expr {$row_height - fmod($macro_height, $row_height)}]
set lane_gap [expr {$lane_gap < 4.0 ? $lane_gap + $row_height : $lane_gap}]
set channel [expr {($core_uy - $core_ly - 8 * $macro_height - 3 * $lane_gap) / 4}]
puts [format "channel %.2f um, lane gap %.2f um" $channel $lane_gap]
proc on_grid {value base pitch} {
    set steps [expr {($value - $base) / $pitch}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}
for {set link 0} {$link < 4} {incr link} {
    set lane_top [expr {$core_uy - $link * (2 * $macro_height + $channel + $lane_gap)}]
    set bank0_y [expr {$lane_top - $macro_height}]
    set bank1_y [expr {$bank0_y - $channel - $macro_height}]
    foreach bank {0 1} y [list $bank0_y $bank1_y] orient {R0 MX} {
        set inst [dict get $lanes $link $bank]
        if {![on_grid $y $core_ly $row_height] || ![on_grid $column_x $core_lx $site_width]} {
            error "[$inst getName] would stand off the site grid at $column_x $y"
        }
        place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "%-40s link %d bank %d %s at %.2f %.2f" [$inst getName] $link $bank $orient $column_x $y]
    }
}

# Keep-outs: 10 um at the ends of each macro and one row along its long
# edges. The halos of neighbouring lanes' backs overlap, so the gap between
# them holds no cell.
set halo_x 10.0
set halo_y $row_height
foreach inst [sram_instances] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - round($halo_x * $dbu), [$core xMin])}] \
        [expr {max([$box yMin] - round($halo_y * $dbu), [$core yMin])}] \
        [expr {min([$box xMax] + round($halo_x * $dbu), [$core xMax])}] \
        [expr {min([$box yMax] + round($halo_y * $dbu), [$core yMax])}]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Soft blockages over the first 40 um of each channel's ends. Global routing
# overflowed at the mouths of channel 1, where the placer had packed logic
# that does not belong to the slice port. Repair buffers may still go there.
set mouth 40.0
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [sram_instances]]
for {set i 0} {$i < [llength $banks] - 1} {incr i} {
    set lower [[lindex $banks $i] getBBox]
    set upper [[lindex $banks [expr {$i + 1}]] getBBox]
    if {[$upper yMin] - [$lower yMax] < round(20.0 * $dbu)} {
        continue
    }
    foreach {lx ux} [list [$lower xMin] [expr {[$lower xMin] + round($mouth * $dbu)}] \
            [expr {[$lower xMax] - round($mouth * $dbu)}] [$lower xMax]] {
        set blockage [odb::dbBlockage_create $block $lx [$lower yMax] $ux [$upper yMin]]
        $blockage setSoft
    }
}

save_stage 2_3_macro_place.odb
