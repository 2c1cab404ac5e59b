# Timing repair after the clock tree

# Find the ungated flop clock nets below a clock net
proc leaf_clock_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set has_flop 1
      }
    }
    if {$has_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the nearest leaf of the register tree
# Search below the tree builder's register root (NET_regs), because the leaves beside the clock gates carry
# balancing delay and run about 110 ps ahead of the registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  set root [$block findNet ${net_name}_regs]
  if {$root eq "NULL"} {
    set root [$block findNet $net_name]
  }
  foreach leaf [leaf_clock_nets $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "post_cts: $inst_name clock on [$best getName], driver [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# Repair and legalise
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_tns -max
report_worst_slack -min
