# Parasitics of an ECO database at every corner, from the update's
# extraction rules, in a session of their own since extraction drops the
# router's patches from the database it reads

source flow/eco/load.tcl
set name $::env(EXTRACT_NAME)
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(EXTRACT_DB)
source $eco/rc/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $eco/rcx/IHP_rcx_patterns.rules
write_spef $eco/objects/${name}_nominal.spef

# The corners scale the SPEF's capacitance unit, as sign-off does. A second
# adjust_rc scales the extracted values again, not the adjusted ones, so
# chained factors would give the fast corner 0.79 of nominal for 0.88.
set text [read [set in [open $eco/objects/${name}_nominal.spef]]]
close $in
foreach {corner files} $corners {
    set factor [lindex $files 2]
    set scaled $text
    if {[regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $factor PF" scaled] != 1} {
        error "${name}_nominal.spef has no capacitance unit of 1 PF"
    }
    set out [open $eco/objects/${name}_$corner.spef.tmp w]
    puts -nonewline $out $scaled
    close $out
    file rename -force $eco/objects/${name}_$corner.spef.tmp $eco/objects/${name}_$corner.spef
}
file delete $eco/objects/${name}_nominal.spef
