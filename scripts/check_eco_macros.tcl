# No macro moved, turned or swapped between the frozen database and the ECO's.
# Usage: TPG_FROZEN_DB=... TPG_CHECK_DB=... openroad -exit scripts/check_eco_macros.tcl

proc open_block {path} {
    if {![file readable $path]} {
        puts "ERROR: can't read the database $path"
        exit 2
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        puts "ERROR: $path: $message"
        exit 2
    }
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
        puts "ERROR: $path holds no design"
        exit 2
    }
    return $block
}

proc macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                [$inst getPlacementStatus]]
        }
    }
    return $found
}

set frozen [macros [open_block $::env(TPG_FROZEN_DB)]]
set eco [macros [open_block $::env(TPG_CHECK_DB)]]
if {[dict size $frozen] == 0} {
    puts "ERROR: the frozen database has no macro"
    exit 2
}

set failed 0
dict for {name place} $frozen {
    if {![dict exists $eco $name]} {
        puts "FAIL: $name is missing"
        incr failed
    } elseif {[dict get $eco $name] ne $place} {
        puts "FAIL: $name was $place, is [dict get $eco $name]"
        incr failed
    } else {
        puts "  $name $place"
    }
}
foreach name [dict keys $eco] {
    if {![dict exists $frozen $name]} {
        puts "FAIL: $name is new"
        incr failed
    }
}
if {$failed} {
    puts "FAIL: $failed of [dict size $frozen] macros differ"
    exit 1
}
puts "PASS: [dict size $frozen] macros where the frozen database has them"
