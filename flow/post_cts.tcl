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

# Give the pclk flops a scan enable branch of their own
# scan_en reaches the pclk flops under a 909 ps bound that counts from the mean clk arrival plus the 273 ps port
# budget, so about 90 ps remain after the tree. Take their SE pins off the long enable tree and drive them from a
# buffer fed straight from the port's input buffer.
set port_net [[$block findBTerm scan_en] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set input_buffer [$iterm getInst]
  }
}
foreach iterm [$input_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set enable_net [$iterm getNet]
  }
}
set se_pins {}
set sum_x 0
set sum_y 0
foreach cell [all_registers -clock pclk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend se_pins $iterm
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set old_nets {}
foreach iterm $se_pins {
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}
set branch_net [odb::dbNet_create $block scan_en_pclk]
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] scan_en_pclk_buffer]
[$branch_buffer findITerm A] connect $enable_net
[$branch_buffer findITerm Y] connect $branch_net
foreach iterm $se_pins {
  $iterm connect $branch_net
}
$branch_buffer setLocation [expr {$sum_x / [llength $se_pins]}] [expr {$sum_y / [llength $se_pins]}]
$branch_buffer setPlacementStatus PLACED
puts "post_cts: [llength $se_pins] pclk SE pins moved to scan_en_pclk"

# Remove enable buffers left without loads
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input_net [$iterm getNet]
      $iterm disconnect
      lappend pending $input_net
    }
  }
  puts "post_cts: removed [$inst getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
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
