# Parasitics of a routed database at each corner, in a session of its own,
# since extraction drops the router's patches from the database it reads.
# The kit's rules are nominal: 12% more capacitance at slow, 12% less at
# fast. The rules carry no via resistance, so each cut layer takes the kit's
# figure for one cut, as sign-off's extraction does.

source flow/load.tcl
set name $::env(EXTRACT_NAME)
read_db $build/$::env(EXTRACT_DB)
source $platform_dir/setRC.tcl
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/objects/${name}_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/objects/${name}_slow.spef
# Each factor applies to the extracted values, not to the last adjustment
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/objects/${name}_fast.spef
