# Full scan: every flop becomes its scan twin. This runs before the power
# grid, since OpenROAD's scan_replace crashes on IHP once the grid is built.
# The swap keeps each flop's name and nets, SCE joins scan_en, and SCD stays
# open until the chains are stitched after global placement.

source flow/load.tcl
load_stage 2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![dict exists $scan_twin [$old_master getName]]} {
        continue
    }
    set new_master [$db findMaster [dict get $scan_twin [$old_master getName]]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left > 0} {
    error "$left flops have no scan twin"
}

save_stage 2_2_scan_replace.odb
