# Fill, supplies and the final views

source flow/load.tcl
source flow/tree.tcl
read_db $build/5_3_repair.odb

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

# Timing on extracted parasitics. The kit's rules are nominal, so the slow
# corner takes 12% more capacitance and the fast corner 12% less.
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/objects/final_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/objects/final_fast.spef
read_spef -corner slow $build/objects/final_slow.spef
read_spef -corner fast $build/objects/final_fast.spef
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en test_mode}]
read_spef -corner slow $build/objects/final_slow.spef
read_spef -corner fast $build/objects/final_fast.spef
timing_report 6_final_timing.rpt
corner_report
sram_hold_report 6_final_sram_hold.txt
cell_report 6_final_cells.txt

file rename -force $build/final.odb.tmp $build/final.odb
