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
    read_sdc $::sdc_file
    unset_case_analysis [get_ports {scan_en test_mode}]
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
    foreach scene {slow fast} {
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
    foreach scene {slow fast} {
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
