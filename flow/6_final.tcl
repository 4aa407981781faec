# Fill, supplies and the final views

source flow/load.tcl
source flow/tree.tcl
read_db $build/5_4_eco.odb

# Plain fill only. The kit's decap cells break M1.b beside some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# Every cell added since the grid, fill too, on the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# The database and DEF go out before extraction, which drops the router's
# patches. The database takes its name once the reports below have run.
write_db $build/final.odb.tmp
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final.v

# Timing on extracted parasitics at every corner, from a copy of the
# database, which extraction would strip of the router's patches
extract_current final
electrical_report
clock_slew_report
timing_report 6_final_timing.rpt
corner_report
sram_hold_report 6_final_sram_hold.txt
cell_report 6_final_cells.txt

file rename -force $build/final.odb.tmp $build/final.odb
