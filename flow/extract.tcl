# Parasitics of a routed database at slow and fast, in a session of their
# own, since extraction drops the router's patches from the database it reads.
# The kit's rules are nominal: 12% more capacitance at slow, 12% less at fast.

source flow/load.tcl
set name $::env(EXTRACT_NAME)
read_db $build/$::env(EXTRACT_DB)
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/objects/${name}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/objects/${name}_fast.spef
