# Shared by the stages after the clock tree

# Once the tree is built, the SDC's port budgets take reference pins at the
# registers' mean arrival, so the parasitics come first and the SDC after.
# The parasitics are estimated again, since a load set after them is timed
# wrongly until they are.
proc load_routed_stage {odb parasitics} {
    read_db $::build/$odb
    source $::platform_dir/setRC.tcl
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
    estimate_parasitics $parasitics
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics $parasitics
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Cells that the kit's late update withdraws. Repair after the tree uses none
# of them, so the ECO has few to swap.
set withdrawn {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_1 sg13g2_inv_1
    sg13g2_ebufn_2 sg13g2_einvn_2}

# Hold slack at every SRAM input, at slow and fast
proc sram_hold_report {file} {
    set out [open $::build/reports/$file w]
    foreach scene {slow typ fast} {
        foreach inst [sram_instances] {
            set worst {}
            foreach group {A_DIN A_ADDR A_BM A_WEN A_REN A_MEN} {
                set pins [get_pins [$inst getName]/${group}*]
                set ends [find_timing_paths -path_delay min -to $pins -scenes $scene -group_path_count 1]
                if {[llength $ends] == 0} {
                    lappend worst $group tied
                } else {
                    lappend worst $group [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
                }
            }
            puts $out "$scene [$inst getName] $worst"
        }
    }
    close $out
    puts [read [set in [open $::build/reports/$file]]]
    close $in
}

# Hold buffers, delay cells and the cells that the kit update withdraws
proc cell_report {file} {
    set counts [dict create cells 0 hold 0 delay 0 withdrawn 0]
    set area [dict create cells 0.0 hold 0.0 delay 0.0 withdrawn 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![$master isCore] || [regexp {^sg13g2_(fill|decap|antenna)} $name]} {
            continue
        }
        set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        set kinds cells
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend kinds hold
        }
        if {[regexp {^sg13g2_dlygate} $name]} {
            lappend kinds delay
        }
        if {$name in $::withdrawn} {
            lappend kinds withdrawn
        }
        foreach kind $kinds {
            dict incr counts $kind
            dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
        }
    }
    set out [open $::build/reports/$file w]
    puts $out "kind count area_um2 share_pct"
    foreach kind {cells hold delay withdrawn} {
        puts $out [format "%s %d %.0f %.2f" $kind [dict get $counts $kind] [dict get $area $kind] \
            [expr {100.0 * [dict get $area $kind] / [dict get $area cells]}]]
    }
    close $out
    puts [read [set in [open $::build/reports/$file]]]
    close $in
}

# Worst setup and hold slack, and their totals, at each corner
proc corner_report {} {
    foreach scene {slow typ fast} {
        set figures {}
        foreach {kind delay} {setup max hold min} {
            set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max 0]
            set total 0.0
            foreach end $ends {
                set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
            }
            set worst ""
            foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend figures [format "%s %.3f ns (total %.3f ns, %d endpoints)" $kind $worst $total [llength $ends]]
        }
        puts "$scene: [join $figures {, }]"
    }
}

# Extracted parasitics at every corner for the database in memory. The
# extraction runs in a session of its own on a copy, which leaves the
# router's patches in this one.
proc extract_current {name {constraints 1}} {
    write_db $::build/objects/$name.odb
    exec env EXTRACT_DB=objects/$name.odb EXTRACT_NAME=$name openroad -exit -no_init -threads $::threads \
        -log $::build/logs/${name}_extract.log flow/extract.tcl >@ stdout 2>@ stderr
    source $::platform_dir/setRC.tcl
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
    foreach corner {slow typ fast} {
        read_spef -corner $corner $::build/objects/${name}_$corner.spef
    }
    if {$constraints} {
        set ::clock_tree_built 1
        read_constraints
        foreach corner {slow typ fast} {
            read_spef -corner $corner $::build/objects/${name}_$corner.spef
        }
        set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
        set_dont_use $::withdrawn
    }
}

# Worst slack over every corner, in ns
proc worst_slack_all {delay} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Slew and capacitance misses over every corner, antenna diodes aside, with
# the violators listed in the log
proc electrical_report {} {
    foreach scene {slow typ fast} {
        puts "$scene:"
        report_check_types -max_slew -max_capacitance -scene $scene -violators -digits 3
    }
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts "slew violators $slews, capacitance violators $caps"
    return [expr {$slews + $caps}]
}

# Where every cell stands, to find what a repair changed
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# Nets of new, resized or moved cells lose their wires, and the router
# takes them again with the rest left as it was
proc reroute_changed {before report} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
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
    global_route -end_incremental -congestion_report_file $::build/reports/${report}_congestion.rpt
    file delete -force $::build/reports/${report}_route_drc.rpt
    detailed_route -output_drc $::build/reports/${report}_route_drc.rpt -verbose 1
}

# Antenna repair on a routed database, each round routed again
proc repair_routed_antennas {report} {
    for {set round 0} {$round < 2 && [check_antennas -report_file $::build/reports/${report}_antenna_$round.rpt] > 0} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        detailed_route -output_drc $::build/reports/${report}_route_drc.rpt -verbose 1
    }
    return [check_antennas -report_file $::build/reports/${report}_antenna.rpt]
}

# The router's own count of what it left
proc router_markers {report} {
    set markers 0
    if {[file exists $::build/reports/${report}_route_drc.rpt]} {
        set markers [regexp -all -line {^\s*violation type:} [read [set in [open $::build/reports/${report}_route_drc.rpt]]]]
        close $in
    }
    puts "router violations: $markers"
    return $markers
}

# Legalize with every cell that the repair left alone held in place, so
# that only new and resized cells move
proc place_changed {before} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Worst clock-pin slew at each corner, over every register, clock gate and
# SRAM. Sign-off holds it to 150 ps at typical.
proc clock_slew_report {} {
    set pins [all_registers -clock_pins]
    foreach name {slow typ fast} {
        set scene [sta::find_scene $name]
        set worst 0.0
        set where ""
        foreach pin $pins {
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set slew [$vertex slew_scenes_string $edge [list $scene] max 0 4]
                    if {$slew > $worst} {
                        set worst $slew
                        set where [get_full_name $pin]
                    }
                }
            }
        }
        puts [format "%s: worst clock-pin slew %.0f ps at %s over %d pins" $name [expr {$worst * 1000}] $where [llength $pins]]
    }
}

# A net that the router took round a long detour can keep its slew or
# capacitance miss, since repair_design buffers by the net's estimated tree
# and sees nothing to fix there. Such a net's loads move behind a
# sg13g2_buf_4 beside the driver, which allows 1.2 pF and drives the long
# wire harder.
proc split_heavy_nets {{reports ""}} {
    if {$reports eq ""} {
        set reports $::build/reports
    }
    set block [ord::get_db_block]
    set drivers {}
    foreach scene {slow typ fast} {
        foreach check {max_slew max_capacitance} {
            set file $reports/heavy_nets_${check}_$scene.txt
            report_check_types -$check -violators -scene $scene -digits 3 > $file
            set text [read [set in [open $file]]]
            close $in
            foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-.0-9]+\s+[-.0-9]+\s+-[.0-9]+ \(VIOLATED\)} $text] {
                set slash [string last / $pin]
                set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
                if {$inst eq "NULL"} {
                    error "split_heavy_nets: no instance for $pin"
                }
                set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        dict set drivers [$net getName] $iterm
                    }
                }
            }
        }
    }
    set split 0
    set index 0
    foreach iterm [dict values $drivers] {
        set inst [$iterm getInst]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        while {[$block findInst split_heavy_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] split_heavy_$index]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block split_heavy_${index}_net]
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                $load disconnect
                $load connect $output
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        puts "split $pin behind [$buffer getName]"
        incr split
    }
    return $split
}
