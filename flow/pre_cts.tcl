# Clock tree preparation

# Take the SRAM clock pins off the clock net, because the tree builder would give the macros a tree of their own
# that clocks them well ahead of the registers around them. post_cts.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
