# Every withdrawn cell of the frozen database swapped one for one, in place.
# The wider cells overlap their neighbours until the repair stage legalizes
# them.

source flow/eco/load.tcl
read_db $build/final.odb
set db [ord::get_db]
set block [ord::get_db_block]

set swaps {}
foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![dict exists $replacement $old]} {
        continue
    }
    set new [dict get $replacement $old]
    if {![$inst swapMaster [$db findMaster $new]]} {
        error "[$inst getName]: $old can't be swapped for $new"
    }
    dict incr swaps "$old $new"
}

set out [open $eco/reports/eco_1_swaps.txt w]
puts $out "from to count"
set total 0
dict for {pair count} $swaps {
    puts $out "$pair $count"
    incr total $count
}
puts $out "total $total"
close $out
puts [read [set in [open $eco/reports/eco_1_swaps.txt]]]
close $in

save_stage eco_1_swap.odb
