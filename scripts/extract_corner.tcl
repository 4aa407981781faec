# Parasitics of a routed database at one corner, shared by the link gap and
# reset order checks. The caller defines fail.

# Extracts afresh with the level's rules, puts the corner's spread on the
# capacitance unit and reads the result. It returns the line for the report.
proc read_extracted {database rules spread spef} {
    if {![file exists $rules]} {
        fail "no extraction rules $rules"
    }

    # The rules carry no via resistance, so each cut takes the kit's figure
    # for one cut, the value in its technology LEF
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules

    file mkdir [file dirname $spef]
    file delete $spef.nominal
    write_spef $spef.nominal
    if {![file exists $spef.nominal]} {
        fail "extraction found no routed net in $database"
    }
    set text [read [set in [open $spef.nominal]]]
    close $in
    file delete $spef.nominal
    if {[string first "*D_NET" $text] < 0} {
        fail "extraction found no routed net in $database"
    }
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $spread PF" text] != 1} {
        fail "extracted SPEF has no capacitance unit of 1 PF"
    }
    set out [open $spef w]
    puts -nonewline $out $text
    close $out
    unset text
    read_spef $spef
    file delete $spef
    return "extracted with $rules, capacitance x $spread"
}
