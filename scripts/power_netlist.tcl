# Pins and nets of a routed database, for scripts/power_breakdown.py.
# Usage: TPG_POWER_DB=final.odb TPG_POWER_NETLIST=out.tsv openroad -exit scripts/power_netlist.tcl

set path $::env(TPG_POWER_DB)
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

# Names as the sign-off power table writes them, without escapes
proc plain {name} {
    string map {\\ {}} $name
}

set out [open $::env(TPG_POWER_NETLIST) w]
puts $out "kind\tname\tcell\tpin\tdirection\tnet"

# Top ports
set ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out "port\t[plain [$bterm getName]]\t-\t-\t[$bterm getIoType]\t[plain [$net getName]]"
    incr ports
}

# Every instance once, then its signal pins
set instances 0
set pins 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set cell [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    puts $out "instance\t$name\t$cell\t$x\t$y\t-"
    incr instances
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        puts $out "pin\t$name\t$cell\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[plain [$net getName]]"
        incr pins
    }
}
close $out

if {$instances == 0 || $pins == 0} {
    puts "ERROR: $path has no connected instance"
    exit 2
}
puts "$ports ports, $instances instances, $pins pins from $path"
