# Global placement, timing driven

source flow/load.tcl
load_stage 2_5_pdn.odb

set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
save_stage 3_1_global_place.odb
