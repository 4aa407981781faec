# Scan chains stitched by location. Chains 0 to 3 hold the flops of link0_clk
# to link3_clk, and chains 4 to 11 those of core_clk, split evenly by place,
# so no chain mixes clocks and none needs a lockup latch. Each runs from
# scan_in[i] to scan_out[i], whose tie in the RTL is taken off here.

source flow/load.tcl
load_stage 3_1_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Flops by domain, with their places
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq "core_clk"} {
        set domain core
    } elseif {[regexp {^link([0-3])_clk$} $port -> link]} {
        set domain $link
    } else {
        error "[$inst getName] is clocked from '$port', not from a clock port"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend domains $domain [list $inst $x $y]
}

# A snake through bands 40 um tall, west to east and back, over the flops given
proc snake {flops} {
    set band 40.0
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# Core flops in eight slabs of equal count, west to east
set chains {}
for {set link 0} {$link < 4} {incr link} {
    dict set chains $link [snake [dict get $domains $link]]
}
set core_flops [lsort -real -index 1 [dict get $domains core]]
set total [llength $core_flops]
for {set i 0} {$i < 8} {incr i} {
    set first [expr {$i * $total / 8}]
    set last [expr {($i + 1) * $total / 8 - 1}]
    dict set chains [expr {4 + $i}] [snake [lrange $core_flops $first $last]]
}

# No chain ends on a synchronizer's first stage: the last flop that is not
# one moves to the end. A first stage is a flop named stage1 (the wrappers'
# name), one whose D comes from a flop of another clock, or a reset
# synchronizer's, whose D is tied and whose reset comes from a port.
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    if {[llength [$net getBTerms]] > 0} {
        return port
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set inst [$candidate getInst]
            if {[regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
                return [driver_of [$inst findITerm A]]
            }
            return $inst
        }
    }
    return ""
}
set domain_of {}
dict for {domain flops} $domains {
    foreach flop $flops {
        dict set domain_of [lindex $flop 0] $domain
    }
}
proc is_first_stage {inst} {
    if {[regexp {(^|\.)stage1(\\?\[\d+\\?\])?(\$|$)} [$inst getName]]} {
        return 1
    }
    set source [driver_of [$inst findITerm D]]
    if {[dict exists $::domain_of $source] && [dict get $::domain_of $source] ne [dict get $::domain_of $inst]} {
        return 1
    }
    set tied [expr {$source ne "" && $source ne "port" && [regexp {^sg13g2_tie} [[$source getMaster] getName]]}]
    return [expr {$tied && [driver_of [$inst findITerm RESET_B]] eq "port"}]
}
dict for {chain order} $chains {
    if {[is_first_stage [lindex $order end]]} {
        for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
            if {![is_first_stage [lindex $order $k]]} {
                break
            }
        }
        if {$k < 0} {
            error "chain $chain holds only first synchronizer stages"
        }
        set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
        dict set chains $chain $order
    }
}

# A net on each Q that has none yet
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# A constant driver left without loads goes, with the buffers before it
proc remove_if_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "" && [regexp {^sg13g2_(buf|tie)} [[$driver getMaster] getName]]} {
        set upstream ""
        if {[$driver findITerm A] ne "NULL"} {
            set upstream [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        if {$upstream ne "" && $upstream ne "NULL"} {
            remove_if_unloaded $upstream
        }
    }
    odb::dbNet_destroy $net
}

set report [open $build/reports/scan_chains.txt w]
puts $report "chain clock flops first last"
dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            error "[$inst getName]/SCD is already connected"
        }
        $scan_data connect $previous
        set previous [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        remove_if_unloaded $old
    }
    $scan_out connect $previous
    set clock [expr {$chain < 4 ? "link${chain}_clk" : "core_clk"}]
    puts $report [format "%d %s %d %s %s" $chain $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts [read [set in [open $build/reports/scan_chains.txt]]]
close $in

save_stage 3_2_scan_stitch.odb
