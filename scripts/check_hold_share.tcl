# Hold buffers under 8% of the standard-cell area, and fewer than 200 delay
# cells, on a routed database.
# Usage: TPG_CHECK_DB=build/tpg/final.odb openroad -exit scripts/check_hold_share.tcl

set db_path build/tpg/final.odb
if {[info exists ::env(TPG_CHECK_DB)]} {
    set db_path $::env(TPG_CHECK_DB)
}
if {![file readable $db_path]} {
    puts "ERROR: can't read the database $db_path"
    exit 2
}
if {[catch {read_db $db_path} message]} {
    puts "ERROR: $db_path: $message"
    exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "ERROR: $db_path holds no design"
    exit 2
}

# Standard-cell area as sign-off counts it, without fill, decap and diodes.
# Hold buffers carry the resizer's names (hold1, hold2, ...).
set cell_area 0.0
set hold_area 0.0
set holds 0
set delay_area 0.0
set delays 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr holds
        set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {^sg13g2_dlygate} [$master getName]]} {
        incr delays
        set delay_area [expr {$delay_area + $area}]
    }
}
if {$cell_area == 0.0} {
    puts "ERROR: $db_path has no standard cells"
    exit 2
}

set failed 0
set share [expr {100.0 * $hold_area / $cell_area}]
if {$share < 8.0} {
    puts [format "PASS hold_share: %d hold buffers, %.0f um2, %.2f%% of %.0f um2 of cells (under 8%%)" \
        $holds $hold_area $share $cell_area]
} else {
    puts [format "FAIL hold_share: %d hold buffers, %.0f um2, %.2f%% of %.0f um2 of cells (8%% or more)" \
        $holds $hold_area $share $cell_area]
    set failed 1
}
if {$delays < 200} {
    puts [format "PASS delay_cells: %d delay cells, %.0f um2 (fewer than 200)" $delays $delay_area]
} else {
    puts [format "FAIL delay_cells: %d delay cells, %.0f um2 (200 or more)" $delays $delay_area]
    set failed 1
}
exit $failed
