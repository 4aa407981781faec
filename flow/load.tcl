# Shared by every stage: libraries by corner, the previous stage's database,
# the functional constraints and the platform's wire parasitics.

set build $::env(TPG_BUILD)
set threads $::env(THREADS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set sdc_file constraints/func.sdc

# The SRAM's Liberty gives DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is the pF, which stops repair_design (RSZ-0169). The flow reads
# a copy in the build with the 64 fF that the delay tables span.
proc sram_liberty {corner} {
    set original $::platform_dir/lib/${::sram}_$corner.lib
    set copy $::build/objects/lib/${::sram}_$corner.lib
    file mkdir [file dirname $copy]
    set text [read [set in [open $original]]]
    close $in
    if {[regsub {max_capacitance  : "6.4e-14"} $text {max_capacitance : 0.064} text] != 1} {
        error "$original: DOUT capacitance limit not found"
    }
    set out [open $copy.tmp w]
    puts -nonewline $out $text
    close $out
    file rename -force $copy.tmp $copy
    return $copy
}

# Sign-off judges all three corners, the typical one too, where the SRAM's
# address pins allow only 0.476 ns of slew
define_corners slow typ fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow [sram_liberty slow_1p08V_125C]
read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ [sram_liberty typ_1p20V_25C]
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast [sram_liberty fast_1p32V_m55C]

# The flow leaves scan_en and test_mode free. Under the SDC's case analysis
# repair_design skips their nets, and scan_en alone reaches every flop and
# clock gate. Sign-off holds each mode's values. The scan ports take their
# shift-mode hold budgets on top, which the functional constraints leave out.
proc read_constraints {} {
    read_sdc $::sdc_file
    unset_case_analysis [get_ports {scan_en test_mode}]
    source flow/scan_hold.sdc
}

proc load_stage {odb} {
    read_db $::build/$odb
    read_constraints
    source $::platform_dir/setRC.tcl
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc save_stage {odb} {
    write_db $::build/$odb.tmp
    file rename -force $::build/$odb.tmp $::build/$odb
}

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram} {
            lappend found $inst
        }
    }
    return $found
}

# Setup at slow and hold at fast, with the worst paths of each group
proc timing_report {file} {
    set out $::build/reports/$file
    report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $out
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $out
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
    report_wns -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_design_area
}
