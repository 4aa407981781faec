# Electrical and timing repair after placement, then the placement-stage
# timing report

source flow/load.tcl
load_stage 3_2_scan_stitch.odb

# A buffer at every port that switches, placed at its pin. Clock ports are
# left to the tree.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# One register drives the address of all eight banks, up a column some
# 1,400 um tall. Each lane gets its own buffer per address bit in its
# channel, between the two banks' pins, and repair_design buffers the
# trunk between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc sram_pin {sram name} {
    foreach pin [get_pins -of_objects [get_cells $sram]] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "$sram/$name not found"
}

# Buffers that placement put on the address tree come off first
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend found [$inst getName] {*}[tree_buffers [[$inst findITerm X] getNet]]
        }
    }
    return $found
}
set placed {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend placed {*}[tree_buffers [$block findNet "slice_address\\\[$bit\\\]"]]
}
puts "[llength $placed] placement buffers off the address tree"
# An empty or unmatched argument would strip every buffer, the clock tree too
if {[llength $placed] > 0} {
    foreach name $placed {
        if {[llength [get_cells $name]] != 1} {
            error "address buffer $name not found"
        }
    }
    remove_buffers {*}$placed
}

foreach lane {0 1 2 3} {
    for {set bit 0} {$bit < 8} {incr bit} {
        set pins {}
        set ys {}
        foreach bank {0 1} {
            set sram u_slice_port_$lane.u_bank_$bank.u_sram
            lassign [[[$block findInst $sram] findITerm "A_ADDR\[$bit\]"] getAvgXY] found x y
            lappend pins [sram_pin $sram "A_ADDR\[$bit\]"]
            lappend ys $y
        }
        set location [list [expr {$x / double($dbu)}] [expr {([lindex $ys 0] + [lindex $ys 1]) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
            -buffer_name sram_address_lane_${lane}_$bit -net_name sram_address_lane_${lane}_$bit
    }
}

# One tie for each load, placed beside it
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
repair_design

# The resets of the core domain reach some 9,000 flops, and the tree that
# repair_design builds for them with the kit's fanout limit of 8 misses
# recovery by up to 0.55 ns at slow. Setup repair sizes it up with the rest.
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
estimate_parasitics -placement

timing_report 3_3_timing.rpt

save_stage 3_3_repair_design.odb
