# Shared by the ECO stages: the frozen build, the kit update's files and the
# timing scenes

set build $::env(TPG_BUILD)
set eco $::env(TPG_ECO_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
file mkdir $eco/logs $eco/reports $eco/objects/lib

# Withdrawn cells and the cell that replaces each, from banned_cells.py
set replacement {}
set in [open $eco/banned_cells.txt]
foreach line [split [read $in] \n] {
    if {[regexp {^(sg13g2_\w+) (\S+) (sg13g2_\w+)$} $line -> cell kind new]} {
        dict set replacement $cell $new
    }
}
close $in
if {[dict size $replacement] == 0} {
    error "$eco/banned_cells.txt lists no withdrawn cell"
}
set banned [dict keys $replacement]

# Corner, cell library, SRAM library and the capacitance factor on the
# nominal extraction rules, the same spread that sign-off applies
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C 1.12}
    typ {typ_1p20V_25C typ_1p20V_25C 1.0}
    fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

# The SRAM's Liberty gives DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is the pF. The ECO reads a copy with 64 fF, as the frozen flow does.
proc sram_liberty {corner} {
    set original $::platform_dir/lib/${::sram}_$corner.lib
    set copy $::eco/objects/lib/${::sram}_$corner.lib
    set text [read [set in [open $original]]]
    close $in
    if {[regsub {max_capacitance  : "6.4e-14"} $text {max_capacitance : 0.064} text] != 1} {
        error "$original: DOUT capacitance limit not found"
    }
    set temporary $copy.[pid]
    set out [open $temporary w]
    puts -nonewline $out $text
    close $out
    file rename -force $temporary $copy
    return $copy
}

# One mode a session, each corner a scene. With two modes in one session,
# OpenSTA 26Q2 applies the exceptions of the mode read first to the other
# too (the functional set_max_delay from scan_in turned up in shift), so
# modes are never loaded together.
#
# The functional constraints with scan_en and test_mode left free time the
# shift paths as well, at the functional period. The repair uses them, as
# the frozen flow did.
proc load_mode {odb mode spef} {
    foreach {corner files} $::corners {
        lassign $files cells macro
        read_liberty $::platform_dir/lib/sg13g2_stdcell_$cells.lib
        read_liberty [sram_liberty $macro]
    }
    read_db $odb
    set_mode $mode
    foreach {corner files} $::corners {
        lassign $files cells macro
        read_spef -name $corner $::eco/objects/${spef}_$corner.spef
        define_scene $corner -mode $mode -liberty [list sg13g2_stdcell_$cells ${::sram}_$macro] -spef $corner
    }

    # Layer RC after the scenes, which get none from an earlier set_layer_rc
    # (the resizer then stops on an empty table)
    source $::eco/rc/setRC.tcl
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
    set ::clock_tree_built 1
    set sdc constraints/$mode.sdc
    if {$mode eq "merged"} {
        set sdc constraints/func.sdc
    }
    read_sdc $sdc
    if {$mode eq "merged"} {
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
    set_dont_use $::banned
}

proc save_stage {odb} {
    write_db $::eco/$odb.tmp
    file rename -force $::eco/$odb.tmp $::eco/$odb
}

# Master, place and orientation of each cell in the frozen database
proc frozen_places {} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::build/final.odb
    set places {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    odb::dbDatabase_destroy $db
    return $places
}

proc place_of {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Cells that stand as in the frozen database are locked while a placer
# runs, and placed again after it
proc lock_unchanged {frozen} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen $name] && [dict get $frozen $name] eq [place_of $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Worst setup and hold slack, totals and failing endpoints at every corner
proc scene_report {title} {
    set lines {}
    foreach {corner files} $::corners {
        set figures {}
        foreach {kind delay} {setup max hold min} {
            set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach end $ends {
                set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
            }
            set worst ""
            foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend figures [format "%s %.3f ns (total %.3f ns, %d endpoints)" $kind $worst $total [llength $ends]]
        }
        lappend lines "$title $corner: [join $figures {, }]"
    }
    puts [join $lines \n]
    return $lines
}
