# Legal placement

source flow/load.tcl
load_stage 3_3_repair_design.odb

detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers join the supply nets; the rules are kept in the database
global_connect

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
timing_report 3_4_timing.rpt

save_stage 3_4_detail_place.odb
