# Detailed routing of the patch and of every net whose pins changed, then
# antennas and rounds of repair on extracted parasitics

source flow/eco/load.tcl
source flow/eco/route_rounds.tcl

# The patch stage's global route gives guides only to the nets left without
# wires, so the start is checked for those nets rather than for every net
read_db $eco/eco5_1_patch.odb
set unguided 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unguided
    }
}
if {$unguided > 0} {
    error "eco5_1_patch.odb: $unguided nets have neither wires nor guides"
}

# Diodes go beside the gates with every cell of release 1.3 locked
route_with_diodes eco5_2
save_stage eco5_2_routed.odb

set current [repair_rounds eco5_2 eco5_2_routed.odb]

# The final stage of tpg_eco reads this name
eco_session eco5_antenna flow/eco2/eco2_antenna.tcl ECO_INPUT=$current ECO_OUTPUT=eco_4_route.odb
