# Makes the bad input on which the flush must fail: a copy of the database in
# which one scan flop of the zero suppressor has its scan enable cut off.
# Environment: DATABASE, BROKEN.

read_db $::env(DATABASE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match "u_zero_suppressor.*" [$inst getName]] && [string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SCE]
        $enable disconnect
        set floating [odb::dbNet_create $block scan_enable_cut]
        $enable connect $floating
        puts "scan enable cut at [$inst getName]"
        break
    }
}
write_db $::env(BROKEN)
