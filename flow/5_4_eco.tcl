# Last repairs on the routed database, at every corner on extracted
# parasitics, in rounds. Each round reroutes only the nets that it touched,
# and a rerouted net can come back with a detour (one in run 15 took 0.63 pF
# and cost 0.72 ns of setup), so the next round extracts again and repairs
# what the last one left. A round with nothing left to repair ends the
# stage. Each round runs in a session of its own: a second extraction read
# into the same session ended it without a message.

source flow/load.tcl
source flow/tree.tcl

# The antenna diodes go in first, so that the electrical repair sees the
# nets as they will stay
read_db $build/5_3_repair.odb
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
repair_routed_antennas 5_4_start
write_db $build/objects/5_4_round_0.odb

set current objects/5_4_round_0.odb
for {set round 1} {$round <= 5} {incr round} {
    set output objects/5_4_round_$round.odb
    file delete -force $build/$output.clean
    exec env ROUND_INPUT=$current ROUND_OUTPUT=$output openroad -exit -no_init -threads $threads \
        -log $build/logs/5_4_round_$round.log flow/5_4_round.tcl >@ stdout 2>@ stderr
    set current $output
    if {[file exists $build/$output.clean]} {
        break
    }
}
file copy -force $build/$current $build/5_4_eco.odb.tmp
file rename -force $build/5_4_eco.odb.tmp $build/5_4_eco.odb
