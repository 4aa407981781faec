# Small picture of a database for runs/: a placed one as its placement
# density, a routed one with its signal wires.
# Usage: TPG_IMAGE_DB=build/tpg/final.odb TPG_IMAGE=runs/layout_routed.png openroad -exit scripts/layout_image.tcl

set odb $::env(TPG_IMAGE_DB)
set picture $::env(TPG_IMAGE)
if {![file readable $odb]} {
    puts "ERROR: can't read the database $odb"
    exit 2
}
read_db $odb

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# The supply straps would hide everything below them
set options {{Layers/TopMetal1 false} {Layers/TopMetal2 false} {Layers/TopVia1 false} {Layers/TopVia2 false}
    {Nets/Power false} {Nets/Ground false}}
if {!$routed} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4} {
        lappend options [list Layers/$layer false]
    }
    lappend options {{Heat Maps/Placement Density} true}
}
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -width 440 {*}$arguments $picture
puts "$picture: [file size $picture] bytes"
