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

# Move far leaf buffers to their registers
# In run 11 a leaf buffer of a gated tree stood 41 to 50 um from eight of its registers and gave them 112 ps of
# slew at TT, against 60. A leaf buffer whose registers lie more than 20 um from it on average goes to their
# centre, and the legalisation below finds it a site.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set leaf 0
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$leaf || $count < 2} continue
  lassign [$buffer getLocation] x y
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set distance [expr {double(abs($centre_x - $x) + abs($centre_y - $y)) / $dbu}]
  if {$distance <= 20.0} continue
  $buffer setLocation $centre_x $centre_y
  incr moved
  puts "post_cts: [$buffer getName] moved [format %.1f $distance] um to the centre of its $count registers"
}
puts "post_cts: $moved leaf buffers moved"

# Find the registers below a clock gate
proc gated_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [sta::find_pin "[$inst getName]/CLK"]
      }
    }
  }
  return $registers
}

# Give the mean clock latency in ps at the slow corner of at most 16 registers
proc mean_latency {registers} {
  set sum 0.0
  set count 0
  foreach pin [lrange $registers 0 15] {
    set latency [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $latency clk slow]} continue
    set sum [expr {$sum + [dict get $latency clk slow]}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count * 1e12}]
}

# Delay the early gated trees
# The tree builder balances each clock gate's tree on its own, and in run 11 the gated trees of the pixel input and
# line buffer came out 20 to 55 ps ahead of the mean register latency at the slow corner. The pixel port registers
# then missed the port skew limit, and capture registers clocked early cost setup. Put a buffer in front of each
# gate whose registers are more than 20 ps early, up to three times, and let the hold repair below follow.
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set gates {}
foreach inst [$block getInsts] {
  if {[string match {ICG*} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set mean [mean_clock_arrival clk slow]
  set early {}
  foreach gate $gates {
    set latency [mean_latency [gated_registers $gate]]
    if {$latency ne "" && $latency < $mean - 20.0} {
      lappend early $gate
      puts "post_cts: round $round, [$gate getName] registers [format %.1f [expr {$latency - $mean}]] ps from the mean"
    }
  }
  if {![llength $early]} break
  foreach gate $early {
    set clock_pin [$gate findITerm CLK]
    set source [$clock_pin getNet]
    set delay_net [odb::dbNet_create $block [$gate getName]_delay_$round]
    $delay_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master [$gate getName]_delay_$round]
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $delay_net
    $clock_pin disconnect
    $clock_pin connect $delay_net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr added
  }
  estimate_parasitics -placement
}
puts "post_cts: $added delay buffers in front of clock gates"
report_clock_skew

# Widen the hold margin on input port paths
# In run 11 the pix_data registers missed hold at FF by 17 ps in sign-off while the flow's estimate after its hold
# repair showed about 3 ps to spare, so the estimate runs some 20 ps optimistic on these short port paths. Raise
# the hold uncertainty at their capture registers by 20 ps for the flow's repairs only; the sign-off constraints
# keep 8 ps.
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  if {[$bterm getName] in {clk pclk rst_n presetn scan_en test_mode}} continue
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend port_registers [sta::find_pin "[$inst getName]/CLK"]
      }
    }
  }
}
set_clock_uncertainty -hold 28 $port_registers
puts "post_cts: hold uncertainty 28 ps at [llength $port_registers] input port registers"

# Repair and legalise
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_tns -max
report_worst_slack -min
