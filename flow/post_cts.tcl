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

# Bring far registers to their clock buffers
# In run r18 the routed tree gave 24 register clock pins more than the 60 ps slew limit at TT. They hung 30 to 60 um
# from buffers that the leaf mover had passed over, two because they also drove a dummy load of the tree builder
# and one because it drove other buffers as well. Dummy loads therefore do not count here. A buffer that drives no
# other buffer goes to the centre of its sinks, or, when they lie in two groups, to the centre of one group while a
# copy of it on the same input drives the other. A far register on a net that also drives buffers moves to the
# nearest such leaf of the same clock gate. The hold repair below pays for the changed arrivals.
set far_limit [expr {25.0 * $dbu}]
set mean_limit [expr {20.0 * $dbu}]

proc clock_sink {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc clock_buffer_net {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
}

proc sink_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Keep the tree builder's dummy loads beside their buffer
proc move_dummy_loads {net point} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
      [$iterm getInst] setLocation {*}$point
    }
  }
}

# Split sinks into two groups around the two that lie farthest apart
proc two_groups {iterms} {
  set points {}
  foreach iterm $iterms {
    lappend points [sink_point $iterm]
  }
  set middle [centre $points]
  set first [lindex [lsort -real -decreasing -index 1 [lmap p $points {list $p [manhattan $p $middle]}]] 0 0]
  set second [lindex [lsort -real -decreasing -index 1 [lmap p $points {list $p [manhattan $p $first]}]] 0 0]
  for {set round 0} {$round < 8} {incr round} {
    set groups [list {} {}]
    set group_points [list {} {}]
    foreach iterm $iterms point $points {
      set side [expr {[manhattan $point $first] <= [manhattan $point $second] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $iterm]]
      lset group_points $side [concat [lindex $group_points $side] [list $point]]
    }
    set first [centre [lindex $group_points 0]]
    set second [centre [lindex $group_points 1]]
  }
  return [list [lindex $groups 0] $first [lindex $groups 1] $second]
}

# Find the clock gate or port net above each buffered clock net, and the leaves
set domain [dict create]
set leaves {}
set mixed {}
foreach net [$block getNets] {
  if {![clock_buffer_net $net]} continue
  set source $net
  while {[clock_buffer_net $source]} {
    set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
  }
  dict set domain [$net getName] [$source getName]
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[clock_sink $iterm]} {
      incr sinks
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      incr buffers
    }
  }
  if {$sinks && !$buffers} {
    lappend leaves $net
  } elseif {$sinks} {
    lappend mixed $net
  }
}

# Move or split the far leaves
set moved 0
set split 0
foreach net $leaves {
  set buffer [[$net getFirstOutput] getInst]
  set at [$buffer getLocation]
  set sinks {}
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_sink $iterm]} {
      lappend sinks $iterm
      lappend points [sink_point $iterm]
    }
  }
  set distances [lmap point $points {manhattan $point $at}]
  set farthest [tcl::mathfunc::max {*}$distances]
  set mean [expr {[tcl::mathop::+ {*}$distances] / double([llength $distances])}]
  if {$farthest <= $far_limit && $mean <= $mean_limit} continue
  set middle [centre $points]
  set spread [tcl::mathfunc::max {*}[lmap point $points {manhattan $point $middle}]]
  if {$spread <= $far_limit || [llength $sinks] < 2} {
    $buffer setLocation {*}$middle
    move_dummy_loads $net $middle
    incr moved
    puts "post_cts: [$buffer getName] moved [format %.1f [expr {[manhattan $at $middle] / $dbu}]] um to the centre of its [llength $sinks] sinks"
    continue
  }
  lassign [two_groups $sinks] kept kept_centre others others_centre
  set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_group2]
  $copy setSourceType TIMING
  set copy_net [odb::dbNet_create $block [$net getName]_group2]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $buffer setLocation {*}$kept_centre
  move_dummy_loads $net $kept_centre
  $copy setLocation {*}$others_centre
  $copy setPlacementStatus PLACED
  lappend leaves $copy_net
  dict set domain [$copy_net getName] [dict get $domain [$net getName]]
  incr split
  puts "post_cts: [$buffer getName] split, [llength $kept] sinks kept and [llength $others] on a copy [format %.1f [expr {[manhattan $kept_centre $others_centre] / $dbu}]] um away"
}

# Hang far registers of the other nets on the nearest leaf of their clock gate
set rehung 0
foreach net $mixed {
  set at [[[$net getFirstOutput] getInst] getLocation]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![clock_sink $iterm] || [[[$iterm getInst] getMaster] isBlock]} continue
    set point [sink_point $iterm]
    if {[manhattan $point $at] <= $far_limit} continue
    set best ""
    set best_distance $far_limit
    foreach leaf $leaves {
      if {[dict get $domain [$leaf getName]] ne [dict get $domain [$net getName]]} continue
      set distance [manhattan $point [[[$leaf getFirstOutput] getInst] getLocation]]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "post_cts: no leaf of [dict get $domain [$net getName]] within 25 um of [[$iterm getInst] getName]"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr rehung
    puts "post_cts: [[$iterm getInst] getName] clock moved from [$net getName] to [$best getName], [format %.1f [expr {$best_distance / $dbu}]] um away"
  }
}
puts "post_cts: $moved leaf buffers moved, $split split, $rehung registers moved to another leaf"
estimate_parasitics -placement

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

# Find the registers on port paths, through combinational cells
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk pclk rst_n presetn scan_en test_mode} || [string match scan_* [$bterm getName]]} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    set visited [dict create]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set register [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
        if {$forward && [$iterm isInputSignal]} {
          if {$register} {
            if {[[$iterm getMTerm] getName] ni {SI SE}} {
              dict set found [$inst getName] $inst
            }
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend pending [$output getNet]
            }
          }
        } elseif {!$forward && [$iterm isOutputSignal]} {
          if {$register} {
            dict set found [$inst getName] $inst
            continue
          }
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend pending [$input getNet]
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Drive late port registers' leaves from one level higher
# The tree builder clusters leaves loosely, and in run r21 four leaves of the pass-through's second stage in the
# south channel hung on level-4 buffers 80 to 130 um away. Their registers came up to 52.9 ps after the mean
# register latency in sign-off, against a port skew limit of 45.5 ps, but only 30 to 43 ps here, because this
# estimate runs short on long leaf wires. A leaf whose port registers come more than 30 ps after the mean and whose
# driver stands more than 75 um away therefore takes its driver's input net instead. Nearer leaves keep their
# driver, because in a trial on run r24's tree the pixel input's geometry leaves, 35 ps late with their drivers
# close by, came 55 ps late when driven straight from their clock gate. It is done once, because a second round on
# run r21's tree database loaded the level-3 nets so much that other leaves came late.
set port_flops [port_registers]
set mean [mean_clock_arrival clk slow]
set late_leaves [dict create]
foreach inst $port_flops {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set latency [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $latency clk slow]} continue
  set offset [expr {[sta::time_sta_ui [dict get $latency clk slow]] - $mean}]
  set leaf [[$inst findITerm CLK] getNet]
  if {$offset > 30.0 && (![dict exists $late_leaves [$leaf getName]] || [dict get $late_leaves [$leaf getName]] < $offset)} {
    dict set late_leaves [$leaf getName] $offset
  }
}
set skipped 0
dict for {name offset} $late_leaves {
  set buffer [[[$block findNet $name] getFirstOutput] getInst]
  set parent [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
  set distance [expr {[manhattan [$buffer getLocation] [[$parent getInst] getLocation]] / double($dbu)}]
  if {$distance <= 75.0} continue
  set above [[[$parent getInst] findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $above
  incr skipped
  puts "post_cts: $name [format %.1f $offset] ps late, [format %.1f $distance] um from its driver, now driven from [$above getName]"
}
estimate_parasitics -placement
puts "post_cts: $skipped leaves of late port registers driven from one level higher"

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

# Repair and legalise, with the chroma offset strap parted so that both offsets are repaired
source $::env(FLOW_DIR)/strap.tcl
strap_part
estimate_parasitics -placement
repair_timing_helper
strap_tie
estimate_parasitics -placement
detailed_placement
check_placement -verbose
report_worst_slack -max
report_tns -max
report_worst_slack -min
