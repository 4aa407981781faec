# Electrical and timing repair after placement, then the placement-stage
# timing report

source flow/load.tcl
load_stage 3_2_scan_stitch.odb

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
