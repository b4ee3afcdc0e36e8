# Netlist of a layout database for the equivalence check; the database file is left as it
# was. The ports named in EQUIV_REMOVE_PORTS (the scan outputs) are taken off, so their nets
# stay as inner nets.
read_db $env(EQUIV_DATABASE)
set block [ord::get_db_block]

set removed_ports 0
foreach port $env(EQUIV_REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port || [string match "${port}\\\[*\\\]" $name]} {
            odb::dbBTerm_destroy $bterm
            incr removed_ports
        }
    }
}

# Taps, fill, decaps and antenna diodes have no logic and no Liberty, so they stay out.
set removed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set logic 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set logic 1
        }
    }
    if {!$logic || [$master getType] eq "CORE_ANTENNACELL"} {
        odb::dbInst_destroy $inst
        incr removed_cells
    }
}
puts "netlist: $removed_ports ports and $removed_cells cells without logic left out"

write_verilog $env(EQUIV_OUT)
