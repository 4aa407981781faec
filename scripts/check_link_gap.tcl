# Link gap at each Gray pointer bit, one corner a session

proc fail {message} {
    puts "FAIL link gap $::corner: $message"
    if {[info exists ::report]} {
        puts $::report "FAIL link gap $::corner: $message"
        close $::report
    }
    exit 1
}

set corner $::env(LINK_GAP_CORNER)
set database $::env(LINK_GAP_DB)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set report [open $::env(LINK_GAP_REPORT) w]

# Libraries and wire spread of the corner, as sign-off takes them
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

# Parasitics. A routed level is extracted afresh with its own rules and the
# corner's spread on the capacitance unit. Placement estimates serve only a
# database that has no routing yet.
set parasitics [expr {[info exists ::env(LINK_GAP_PARASITICS)] ? $::env(LINK_GAP_PARASITICS) : "extracted"}]
if {$parasitics eq "extracted"} {
    source scripts/extract_corner.tcl
    set parasitics [read_extracted $database $::env(LINK_GAP_RULES) $spread $::env(LINK_GAP_WORK)/link_gap_$corner.spef]
} elseif {$parasitics eq "placement"} {
    source $::env(LINK_GAP_RC)
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
    set parasitics "placement estimates with $::env(LINK_GAP_RC)"
} else {
    fail "LINK_GAP_PARASITICS is $parasitics, not extracted or placement"
}

# Functional constraints with every clock propagated
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
if {[string match placement* $parasitics]} {
    estimate_parasitics -placement
}

# First synchronizer stage of each pointer bit
set block [ord::get_db_block]
set stages {}
foreach inst [$block getInsts] {
    if {[regexp {^u_elastic_buffer_(\d)\.pointer_sync\.stage1\\?\[(\d+)\\?\]} [$inst getName] -> link bit]} {
        dict set stages $link $bit [$inst getName]
    }
}
foreach link {0 1 2 3} {
    if {![dict exists $stages $link] || [lsort [dict keys [dict get $stages $link]]] ne {0 1 2}} {
        fail "link $link: expected first synchronizer stages for pointer bits 0 to 2"
    }
}

# Every driver of a loaded net must have parasitics, as sign-off requires,
# since the clock trees and the pointer nets all count
sta::worst_slack_cmd max
sta::worst_slack_cmd min
if {[string match extracted* $parasitics]} {
    set parasitics "$parasitics, [check_annotated $block]"
}

# Arrivals in ns at a pin: {rise|fall min|max} for one clock, its rising
# source edge at time 0. Clock paths are kept apart from data paths.
proc arrivals {pin_name clock kind} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        fail "no pin $pin_name"
    }
    set vertex [lindex [$pin vertices] 0]
    set edge_time [[sta::find_clock $clock] time rise]
    set found {}
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ (.*)$} [$path tag] -> tag_clock rest] || $tag_clock ne $clock} {
                    continue
                }
                if {[string match "(clock prop)*" $rest] != ($kind eq "clock")} {
                    continue
                }
                set time [expr {([$path arrival] - $edge_time) * 1e9}]
                if {[dict exists $found $transition $side]} {
                    set time [tcl::mathfunc::$side $time [dict get $found $transition $side]]
                }
                dict set found $transition $side $time
            }
            $paths finish
        }
    }
    return $found
}

# Setup and hold of the clock to D arcs in ns, the larger of rise and fall
proc check_times {name} {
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
    return $found
}

# Allowance. Word 0 sampled 7.5 to 8 ns after the strobe may be taken or
# rejected, a band of 0.5 ns. The difference moves the point where the
# pointer update meets the first stage's edge, and the flop may resolve
# either way over its setup plus hold window around that point, so the band
# holds while the difference stays within 0.5 ns less that window. A hold
# time below zero narrows the window. LINK_GAP_BAND tightens the band to see
# the check fail.
set band [expr {[info exists ::env(LINK_GAP_BAND)] ? $::env(LINK_GAP_BAND) : 0.5}]

puts $report "Link gap at the first pointer synchronizer stage, $corner corner"
puts $report "Database $database, $parasitics"
puts $report "Times in ns from each clock's rising source edge, late and early with OCV."
puts $report "Late difference is the latest data less the earliest core clock, early the earliest data less the latest core clock."
puts $report ""
puts $report [format "%-4s %-3s %-15s %-15s %-15s %7s %7s %7s %10s %9s %s" link bit "data rise" "data fall" "core clock" late early middle setup+hold allowance result]
set failures 0
set margin 1e9
dict for {link bits} $stages {
    dict for {bit name} $bits {
        set data [arrivals $name/D link${link}_clk data]
        set clock [arrivals $name/CLK core_clk clock]
        foreach transition {rise fall} {
            foreach side {min max} {
                if {![dict exists $data $transition $side]} {
                    fail "$name/D: no $side $transition arrival from link${link}_clk"
                }
            }
        }
        if {![dict exists $clock rise min] || ![dict exists $clock rise max]} {
            fail "$name/CLK: no propagated core_clk arrival"
        }
        set late [expr {max([dict get $data rise max], [dict get $data fall max]) - [dict get $clock rise min]}]
        set early [expr {min([dict get $data rise min], [dict get $data fall min]) - [dict get $clock rise max]}]
        set times [check_times $name]
        set window [expr {[dict get $times setup] + [dict get $times hold]}]
        set allowance [expr {$band - $window}]
        set result PASS
        if {$late > $allowance || $early < -$allowance} {
            set result FAIL
            incr failures
        }
        set margin [expr {min($margin, $allowance - $late, $allowance + $early)}]
        puts $report [format "%-4d %-3d %6.3f / %6.3f %6.3f / %6.3f %6.3f / %6.3f %+7.3f %+7.3f %+7.3f %10.3f %9.3f %s" $link $bit \
            [dict get $data rise min] [dict get $data rise max] [dict get $data fall min] [dict get $data fall max] \
            [dict get $clock rise min] [dict get $clock rise max] $late $early [expr {($late + $early) / 2}] \
            $window $allowance $result]
    }
}

# Delay stages at the root of each link tree, which set the link side of
# the difference
foreach link {0 1 2 3} {
    set net [[$block findBTerm link${link}_clk] getNet]
    set chain {}
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] != 1 || ![string match link${link}_clock_delay_* [[lindex $loads 0] getName]]} {
            break
        }
        set next [lindex $loads 0]
        lappend chain [$next getName]
        set net [[$next findITerm X] getNet]
    }
    if {![llength $chain]} {
        puts $report "link $link: no delay stages at the root"
        continue
    }
    set start [arrivals [lindex $chain 0]/A link${link}_clk clock]
    set end [arrivals [lindex $chain end]/X link${link}_clk clock]
    set delay [expr {([dict get $end rise min] + [dict get $end rise max] - [dict get $start rise min] - [dict get $start rise max]) / 2}]
    puts $report [format "link %d: %d delay stages at the root, %.3f ns through them, %.3f ns each" \
        $link [llength $chain] $delay [expr {$delay / [llength $chain]}]]
}

set summary [format "%d of 12 pointer bits outside the allowance, least margin %+.3f ns" $failures $margin]
puts $report ""
close $report
puts [read [set in [open $::env(LINK_GAP_REPORT)]]]
close $in
set report [open $::env(LINK_GAP_REPORT) a]
if {$failures} {
    fail $summary
}
puts "PASS link gap $corner: $summary"
puts $report "PASS link gap $corner: $summary"
close $report
