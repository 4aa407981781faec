# Order of a link reset's two paths at the core side, one corner a session

proc fail {message} {
    puts "FAIL reset order $::corner: $message"
    if {[info exists ::report]} {
        puts $::report "FAIL reset order $::corner: $message"
        close $::report
    }
    exit 1
}

set corner [expr {[info exists ::env(RESET_ORDER_CORNER)] ? $::env(RESET_ORDER_CORNER) : "unknown"}]
foreach name {RESET_ORDER_DB RESET_ORDER_RULES RESET_ORDER_WORK RESET_ORDER_REPORT RESET_ORDER_CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set database $::env(RESET_ORDER_DB)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set report [open $::env(RESET_ORDER_REPORT) w]

# A margin the order must exceed, in ns. RESET_ORDER_REQUIRED raises it to
# see the check fail.
set required [expr {[info exists ::env(RESET_ORDER_REQUIRED)] ? $::env(RESET_ORDER_REQUIRED) : 0.0}]
if {![string is double -strict $required]} {
    fail "RESET_ORDER_REQUIRED is $required, not a number of ns"
}

# Libraries and wire spread of the corner, as the link gap check takes them
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $libraries $corner]} {
    fail "no corner $corner, only slow or fast"
}
lassign [dict get $libraries $corner] cells macro spread
if {![file exists $database]} {
    fail "no database $database"
}
read_liberty $platform_dir/lib/$cells.lib
read_liberty $platform_dir/lib/${sram}_$macro.lib
read_db $database

# Flops of each link, found before the long extraction
set block [ord::get_db_block]
set core_stages {}
set sync_stages {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_link_core_reset_(\d)\.stage1(\$\S*)?$} $name -> link]} {
        dict lappend core_stages $link $name
    }
    if {[regexp {^u_elastic_buffer_(\d)\.pointer_sync\.stage1\\?\[(\d+)\\?\]} $name -> link bit]} {
        dict set sync_stages $link $bit $name
    }
}
foreach link {0 1 2 3} {
    if {![dict exists $core_stages $link] || [llength [dict get $core_stages $link]] != 1} {
        fail "link $link: expected one flop u_link_core_reset_$link.stage1"
    }
    if {![dict exists $sync_stages $link] || [lsort [dict keys [dict get $sync_stages $link]]] ne {0 1 2}} {
        fail "link $link: expected first synchronizer stages for pointer bits 0 to 2"
    }
    if {[$block findBTerm link${link}_rst_n] eq "NULL"} {
        fail "no port link${link}_rst_n"
    }
}

# Parasitics, extracted afresh with the level's rules and the corner's
# spread on the capacitance unit
source scripts/extract_corner.tcl
set parasitics [read_extracted $database $::env(RESET_ORDER_RULES) $spread $::env(RESET_ORDER_WORK)/reset_order_$corner.spef]

# Functional constraints with every clock propagated
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# The pin's two paths pass through the clear arcs of the link side's reset
# stage and of the pointer flop, which OpenSTA leaves out of the search
# unless this is set.
set sta_preset_clear_arcs_enabled 1

# The functional constraints bound the reset ports with a maximum delay and
# drop hold from them, which would hide the earliest path. We lift both and
# launch the pins at core_clk's rising source edge, so that both paths start
# from one fall of the pin at time 0.
unset_path_exceptions -from [get_ports {core_rst_n link*_rst_n}]
set_input_delay 0.0 -clock core_clk [get_ports {link0_rst_n link1_rst_n link2_rst_n link3_rst_n}]

# Every driver of a loaded net must have parasitics, since the clock trees,
# the reset tree and the pointer nets all count
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set parasitics "$parasitics, [check_annotated $block]"

# Propagated core_clk arrivals in ns at a clock pin, {min max} of its rise
proc clock_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        fail "no pin $pin_name"
    }
    set vertex [lindex [$pin vertices] 0]
    set edge_time [[sta::find_clock core_clk] time rise]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
                continue
            }
            set time [expr {([$path arrival] - $edge_time) * 1e9}]
            if {[dict exists $found $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $side]]
            }
            dict set found $side $time
        }
        $paths finish
    }
    if {![dict exists $found min] || ![dict exists $found max]} {
        fail "$pin_name: no propagated core_clk arrival"
    }
    return [list [dict get $found min] [dict get $found max]]
}

# Setup plus hold of the clock to D arcs in ns, each the larger of rise and
# fall. A hold time below zero narrows the window.
proc window {name} {
    set clock_pin [get_pins $name/CLK]
    set data_pin [get_pins $name/D]
    set found {}
    set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {setup hold} || [$edge to_pin] ne $data_pin} {
            continue
        }
        foreach arc [$edge timing_arcs] {
            foreach value [$edge arc_delays $arc] {
                set value [expr {$value * 1e9}]
                if {[dict exists $found [$edge role]]} {
                    set value [expr {max($value, [dict get $found [$edge role]])}]
                }
                dict set found [$edge role] $value
            }
        }
    }
    $edges finish
    if {![dict exists $found setup] || ![dict exists $found hold]} {
        fail "$name has no setup or hold arc from CLK to D"
    }
    return [expr {[dict get $found setup] + [dict get $found hold]}]
}

# Paths from the fall of a pin to a D pin, the latest (max) or earliest
# (min) of them: {arrival in ns, path pins from the port on}
proc pin_fall_path {port pin_name side} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        fail "no pin $pin_name"
    }
    set ends [find_timing_paths -fall_from [get_ports $port] -to $pin -path_delay $side \
        -group_path_count 20 -endpoint_path_count 20]
    set best {}
    foreach end $ends {
        if {[$end is_unconstrained]} {
            continue
        }
        set time [expr {[$end data_arrival_time] * 1e9}]
        if {$best eq "" || ($side eq "max" ? $time > [lindex $best 0] : $time < [lindex $best 0])} {
            set best [list $time [lreverse [[$end path] pins]]]
        }
    }
    if {$best eq ""} {
        fail "no $side path from the fall of $port to $pin_name"
    }
    return $best
}

# Instances on a path whose arc from one pin to the next is an asynchronous
# set or clear
proc clear_arcs {pins} {
    set found {}
    foreach from_pin [lrange $pins 0 end-1] to_pin [lrange $pins 1 end] {
        if {[$from_pin is_top_level_port] || [$to_pin is_top_level_port] || [$from_pin instance] ne [$to_pin instance]} {
            continue
        }
        set edges [[lindex [$from_pin vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge to_pin] eq $to_pin && [string match -nocase "*set*clr*" [$edge role]]} {
                lappend found [get_full_name [$from_pin instance]]
            }
        }
        $edges finish
    }
    return $found
}

# Instances on a path after its port, for the record
proc path_names {pins} {
    set names [get_full_name [lindex $pins 0]]
    foreach pin [lrange $pins 1 end] {
        if {![$pin is_top_level_port] && [get_full_name [$pin instance]] ne [lindex $names end]} {
            lappend names [get_full_name [$pin instance]]
        }
    }
    return [join $names " "]
}

puts $report "Reset order at the core side of each link, $corner corner"
puts $report "Database $database, $parasitics"
puts $report "Timing through preset and clear arcs with sta_preset_clear_arcs_enabled 1, OCV late 1.05 and early 0.95."
puts $report "Times in ns from core_clk's rising source edge at 0 (edge E), at which linkN_rst_n falls at its port"
puts $report "(input delay 0 against core_clk, the functional constraints' drive)."
puts $report ""
puts $report "pointer   earliest arrival of the pointer's clear at the pointer_sync.stage1 D pin (min, early OCV)"
puts $report "stage1    latest arrival of the pin's fall at u_link_core_reset_N.stage1 D (max, late OCV)"
puts $report "skew      late core_clk at the pointer_sync.stage1 CLK less early core_clk at stage1 CLK, edge E"
puts $report "windows   setup plus hold of u_link_core_reset_N.stage1 plus that of pointer_sync.stage1"
puts $report "margin    pointer - stage1 - skew - windows, which must be above [format %.3f $required] ns"
puts $report ""
puts $report "A positive margin means that a fall reaching stage1 inside its window at E reaches the pointer"
puts $report "synchronizer's first stage only after that flop's window at E has closed."
puts $report ""
puts $report [format "%-4s %-3s %-48s %8s %8s %15s %15s %7s %7s %7s %8s %s" link bit "pointer flop" pointer stage1 \
    "clock pointer" "clock stage1" skew window windows margin result]
set failures 0
set least {}
set paths {}
foreach link {0 1 2 3} {
    set core_stage [lindex [dict get $core_stages $link] 0]
    lassign [pin_fall_path link${link}_rst_n $core_stage/D max] stage1_arrival stage1_pins
    lassign [clock_arrival $core_stage/CLK] stage1_clock_early stage1_clock_late
    set stage1_window [window $core_stage]

    dict for {bit sync_stage} [dict get $sync_stages $link] {
        lassign [pin_fall_path link${link}_rst_n $sync_stage/D min] pointer_arrival pointer_pins

        # The earliest path must clear a link side reset stage and then the
        # pointer flop that drives the synchronizer. Any other route, such
        # as the test-mode bypass, means the search is not the one we mean.
        set clears [clear_arcs $pointer_pins]
        if {[llength $clears] != 2 || ![string match "u_link_reset_$link.stage*" [lindex $clears 0]]} {
            fail "link $link bit $bit: the earliest path from the pin clears [expr {[llength $clears] ? [join $clears {, }] : {no flop}}], not a u_link_reset_$link stage and then the pointer flop"
        }
        set pointer_flop [lindex $clears 1]
        if {![regexp [format {^u_elastic_buffer_%d\.(write_gray|write_address)\\?\[\d\\?\]} $link] $pointer_flop]} {
            fail "link $link bit $bit: the earliest path clears $pointer_flop, not a write_gray or write_address flop of link $link"
        }

        # The skew takes late against early arrivals with no credit for the
        # tree that the two clock pins share, and both whole windows count,
        # although the order itself needs only stage1's setup and the
        # synchronizer's hold. Both choices err on the safe side.
        lassign [clock_arrival $sync_stage/CLK] pointer_clock_early pointer_clock_late
        set skew [expr {$pointer_clock_late - $stage1_clock_early}]
        set windows [expr {$stage1_window + [window $sync_stage]}]
        set margin [expr {$pointer_arrival - $stage1_arrival - $skew - $windows}]
        set result PASS
        if {$margin <= $required} {
            set result FAIL
            incr failures
        }
        if {$least eq "" || $margin < [lindex $least 0]} {
            set least [list $margin $link $bit]
        }
        puts $report [format "%-4d %-3d %-48s %8.3f %8.3f %6.3f / %6.3f %6.3f / %6.3f %+7.3f %7.3f %7.3f %+8.3f %s" $link $bit \
            [string map {\\ ""} $pointer_flop] $pointer_arrival $stage1_arrival $pointer_clock_early $pointer_clock_late \
            $stage1_clock_early $stage1_clock_late $skew $stage1_window $windows $margin $result]
        lappend paths "link $link bit $bit earliest clear: [path_names $pointer_pins]"
    }
    lappend paths "link $link latest fall at stage1: [path_names $stage1_pins]"
}
puts $report ""
puts $report "Clock columns give early / late. window is stage1's alone."
puts $report ""
foreach line $paths {
    puts $report $line
}

lassign $least margin link bit
set summary [format "%d of 12 pointer bits at or below %.3f ns, least margin %+.3f ns at link %d bit %d" \
    $failures $required $margin $link $bit]
puts $report ""
close $report
set in [open $::env(RESET_ORDER_REPORT)]
foreach line [split [read $in] \n] {
    puts $line
}
close $in
set report [open $::env(RESET_ORDER_REPORT) a]
if {$failures} {
    fail $summary
}
puts "PASS reset order $corner: $summary"
puts $report "PASS reset order $corner: $summary"
close $report
