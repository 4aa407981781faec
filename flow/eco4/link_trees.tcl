# Delay stages at the link tree roots, sourced by the patch stage

# The clock tree stage balanced each link's pointer flops against the core
# clock at the first synchronizer stage, so the pointer's clock-to-output
# and wire delay were left over. On release 1.2's final database, with its
# extracted parasitics, the update reached the first stage +0.20 to
# +0.26 ns after the core edge at slow, midway between the late and early
# senses of 5% OCV (late +0.46 to +0.52 against an allowance of 0.39), and
# +0.04 to +0.05 ns at fast.
#
# Taking a stage off the port end moves the figure by about 0.097 ns at
# slow and 0.042 ns at fast, a little less than a stage's own delay, since
# the port's driver takes over its wire. The counts give the largest least
# margin over both corners and both senses, 0.07 to 0.11 ns at slow, with
# the slow figure within 0.06 ns of zero. Link 1 was 0.03 ns later than the
# others and loses one more.
set link_stage_change {0 -2 1 -3 2 -2 3 -2}

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_2]

# Input pins of a net. procs.tcl has a net_loads that counts them, which
# this must not replace.
proc tree_pin_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

foreach link {0 1 2 3} {
    set port_net [[$block findBTerm link${link}_clk] getNet]

    # Stages from the port towards the tree
    set chain {}
    set net $port_net
    while {1} {
        set loads [tree_pin_loads $net]
        if {[llength $loads] != 1 || ![string match link${link}_clock_delay_* [[[lindex $loads 0] getInst] getName]]} {
            break
        }
        set stage [[lindex $loads 0] getInst]
        if {[[$stage getMaster] getName] ne "sg13g2_buf_2"} {
            error "link $link: [$stage getName] is [[$stage getMaster] getName], not sg13g2_buf_2"
        }
        lappend chain $stage
        set net [[$stage findITerm X] getNet]
    }
    if {![llength $chain]} {
        error "link $link: no delay stages at the root of the tree"
    }
    set change [dict get $link_stage_change $link]
    if {[llength $chain] + $change < 1} {
        error "link $link: [llength $chain] delay stages, can't lose [expr {-$change}]"
    }

    # Stages come off at the port end, and their loads go to the port net
    set removed {}
    foreach stage [lrange $chain 0 [expr {-$change - 1}]] {
        set output [[$stage findITerm X] getNet]
        foreach iterm [tree_pin_loads $output] {
            $iterm disconnect
            $iterm connect $port_net
        }
        lappend removed [$stage getName]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
    }

    # Stages go on at the port end, 6 um apart towards the pin as the clock
    # tree stage placed them, but not west of the core. The patch stage
    # legalizes them.
    set added {}
    if {$change > 0} {
        lassign [[lindex $chain 0] getLocation] x y
    }
    for {set k 0} {$k < $change} {incr k} {
        set name link${link}_clock_delay_eco4_$k
        set stage [odb::dbInst_create $block $buffer $name]
        $stage setLocation [expr {max([[$block getCoreArea] xMin], $x - ($k + 1) * 6 * [$block getDbUnitsPerMicron])}] $y
        $stage setPlacementStatus PLACED
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        foreach iterm [tree_pin_loads $port_net] {
            $iterm disconnect
            $iterm connect $output
        }
        [$stage findITerm A] connect $port_net
        [$stage findITerm X] connect $output
        lappend added $name
    }

    set count [expr {[llength $chain] + $change}]
    if {[llength $removed]} {
        puts "link $link: [llength $chain] delay stages, now $count, removed [join $removed {, }]"
    } elseif {[llength $added]} {
        puts "link $link: [llength $chain] delay stages, now $count, added [join $added {, }]"
    } else {
        puts "link $link: [llength $chain] delay stages, unchanged"
    }
}
