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

# Every loaded net must carry parasitics once timing has run. It returns the
# words for the report.
proc check_annotated {block} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set unannotated [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $unannotated -> unannotated_count]} {
        fail "the parasitic annotation report has no count of unannotated drivers"
    }
    set missing {}
    foreach line [split $unannotated \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set slash [string last / $name]
        if {$slash < 0} {
            set term [$block findBTerm $name]
        } else {
            set inst [$block findInst [string range $name 0 $slash-1]]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
        }
        if {$term eq "NULL"} {
            fail "unannotated driver $name is not in the database"
        }
        set net [$term getNet]
        if {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]} {
            lappend missing [$net getName]
        }
    }
    if {[llength $missing]} {
        fail "no parasitics on [llength $missing] loaded nets, [join [lrange [lsort $missing] 0 4] {, }]"
    }
    return "$unannotated_count drivers without parasitics and none of them loaded"
}
