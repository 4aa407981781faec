# Hand-off views of the final database at one corner: Liberty and SPEF, and
# at slow the abstract LEF and the functional SDC

set build $::env(TPG_BUILD)
set handoff build/handoff
set corner $::env(HANDOFF_CORNER)
set mode func
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
file mkdir $handoff $build/objects/lib

# Liberty of the corner, the SRAM's with the flow's mended DOUT limit
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1.0}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $views $corner]} {
    error "HANDOFF_CORNER must be one of [dict keys $views], not '$corner'"
}
lassign [dict get $views $corner] cells sram_corner scale
set text [read [set in [open $platform_dir/lib/${sram}_$sram_corner.lib]]]
close $in
if {[regsub {max_capacitance  : "6.4e-14"} $text {max_capacitance : 0.064} text] != 1} {
    error "${sram}_$sram_corner.lib: DOUT capacitance limit not found"
}
set out [open $build/objects/lib/${sram}_$sram_corner.lib w]
puts -nonewline $out $text
close $out
read_liberty $platform_dir/lib/$cells.lib
read_liberty $build/objects/lib/${sram}_$sram_corner.lib
read_db $build/final.odb

# The shift mode's constraints only, in a session of their own, since the
# reference pins of one mode's port delays can't be replaced by another's
if {$mode eq "shift"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc constraints/shift.sdc
    write_sdc -no_timestamp $handoff/tpg_top_shift.sdc
    exit
}

# Parasitics from the kit's nominal rules, scaled for the corner
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $handoff/tpg_top_$corner.spef

# Timing view of the functional mode. The inputs' driving cell is taken off,
# since the model would count it into every arc from a port.
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $handoff/tpg_top_$corner.spef
set_drive 0 [all_inputs]
write_timing_model -library_name tpg_top_$corner $handoff/tpg_top_$corner.lib
report_checks -path_delay min_max -digits 3 -format end -group_path_count 1

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/tpg_top.lef
    write_sdc -no_timestamp $handoff/tpg_top_func.sdc
}
