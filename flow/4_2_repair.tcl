# Setup and hold repair with the tree built, at slow and fast together

source flow/load.tcl
source flow/tree.tcl
load_routed_stage 4_1_cts.odb -placement
set_dont_use $withdrawn

# Setup first, with 0.2 ns kept where it is cheap for the kit update's
# capacitance rise
repair_timing -setup -setup_margin 0.2 -repair_tns 50

# Hold with plain buffers, since the ECO loses most of a delay cell's delay
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8

detailed_placement
check_placement
estimate_parasitics -placement

timing_report 4_2_timing.rpt
corner_report
sram_hold_report 4_2_sram_hold.txt
cell_report 4_2_cells.txt

save_stage 4_2_repair.odb
