# Fill, supplies and the ECO's final views

source flow/eco/load.tcl
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $eco/eco_4_route.odb

# Plain fill only, as in the frozen block
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

write_def $eco/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco/final.v
save_stage final.odb
