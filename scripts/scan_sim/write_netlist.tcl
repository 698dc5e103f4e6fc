# Scan simulation netlist

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# List the masters without a signal pin
# Taps, fill and decaps have no function, and the platform has no model for
# most of them, so they are left out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        lappend physical [$master getName]
    }
}
puts "leaving out physical cells: [join [lsort $physical] {, }]"

# Write the netlist
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST)"
