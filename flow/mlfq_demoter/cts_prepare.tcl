# Before the clock tree

# Take the partition and SRAM clock pins off core_clk, so that the tree builder
# clocks only the top's registers and clock gates. The partitions get the
# balanced trunk after the tree, and the SRAMs hang on the register tree's
# leaves, since the builder would put every macro on a tree of its own.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::clock_partition_pins {}
set ::clock_sram_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "mlfq_partition"} {
        lappend ::clock_partition_pins [$iterm getInst]
    } else {
        lappend ::clock_sram_pins [$iterm getInst]
    }
    $iterm disconnect
}
puts "clock: [llength $::clock_partition_pins] partition and [llength $::clock_sram_pins] SRAM clock pins taken off core_clk"

# Price the register tree on M5, which it mostly uses
set_wire_rc -clock -layer M5
