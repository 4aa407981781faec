# Power grid: Metal1 follow-pin rails, TopMetal1 straps north-south and
# TopMetal2 straps east-west, with the block's supply pins on TopMetal2.
# Each SRAM gets Metal5 stripes across its Metal4 supply pins, joined up to
# TopMetal1. No strap is wider than 5 um, so the kit's rule for wide
# parallel TopMetal2 lines never applies.

source flow/load.tcl
load_stage 2_4_pin_place.odb

# Supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids. The macro's supply pins run upright on Metal4 over its whole
# height, and the stripes cross them on Metal5, the first free layer. The
# signal pins lie along one long edge, and the stripe nearest that edge
# stays 7 um inside it, so that the router reaches each pin from the
# channel. A mirrored bank has its pins on top, and its stripes start 0.78 um
# up from the grid's foot instead of 8 um. At 8 um its top stripe lay on the
# pin edge itself, from 1.78 um inside the bank to 0.22 um beyond it, and
# the router shorted a signal wire to it.
foreach {orient offset} {R0 8.0 MX 0.78} {
    define_pdn_grid -name sram_$orient -macro -cells $sram -orient $orient -voltage_domains CORE -halo {1 1 1 1}
    add_pdn_stripe -grid sram_$orient -layer Metal5 -width 2.0 -pitch 20.0 -offset $offset
    add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}

pdngen

# Every supply pin must be on its net
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_5_pdn.odb
