# Setup repair after placement

# Repair setup on the placed netlist ahead of legalisation, because the stock placement stage fixes only slew,
# load and fanout. The worst tenth of the violating endpoints and 2,000 moves hold the step to about six minutes
# at 90,000 cells. The chroma offset strap is parted meanwhile, so that the selects and both offsets are timed.
source $::env(FLOW_DIR)/strap.tcl
strap_part
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 10 -max_iterations 2000
strap_tie
estimate_parasitics -placement

# Buffer the test inputs
# The functional constraints hold scan_en and test_mode at 0, and buffer_ports skips a constant input, so lift the
# case analysis while each port gets its buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port_name {scan_en test_mode} {
  unset_case_analysis [get_ports $port_name]
  set bterm [$block findBTerm $port_name]
  set pin_box [$bterm getBBox]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu + 3.0}]
  set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name ${port_name}_input -net_name ${port_name}_buffered
}

# Split a net's loads over a grid of buffers, one buffer for each bin and each 40 loads in it
proc buffer_by_bins {block net master prefix bin_size} {
  set bin [expr {$bin_size * [$block getDbUnitsPerMicron]}]
  array set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend groups([expr {int($x / $bin)}],[expr {int($y / $bin)}]) $iterm
  }
  set count 0
  set chunks {}
  foreach key [lsort [array names groups]] {
    for {set first 0} {$first < [llength $groups($key)]} {incr first 40} {
      lappend chunks [lrange $groups($key) $first [expr {$first + 39}]]
    }
  }
  foreach members $chunks {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set branch [odb::dbNet_create $block ${prefix}_$count]
    set buffer [odb::dbInst_create $block $master ${prefix}_${count}_buffer]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

# Build the scan enable tree
# repair_design left scan_en as one net of 10,295 pins even with its case analysis lifted (run 8), so give it
# leaf buffers on a 14 um grid and branch buffers on a 56 um grid by hand. Two more levels, on 112 and 140 um
# grids, keep every net of the tree within about 300 um of wire, because in run 11 one net from the port buffer
# to the sixteen branch buffers spanned the die and gave them 0.92 ns of slew at SS.
set input_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [[$input_buffer findITerm Y] getNet]
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set leaves [buffer_by_bins $block $enable_net $leaf_master scan_en_leaf 14.0]
set branches [buffer_by_bins $block $enable_net $branch_master scan_en_branch 56.0]
set trunks [buffer_by_bins $block $enable_net $branch_master scan_en_trunk 112.0]
set roots [buffer_by_bins $block $enable_net $branch_master scan_en_root 140.0]
puts "place_repair: scan_en tree of $roots root, $trunks trunk, $branches branch and $leaves leaf buffers"

# Repeat the net to each root buffer every 50 um
# The root buffers lie up to 270 um from the input buffer at the west edge, and repair_design in this hook did not
# buffer that net, which left the farthest root at 1.0 ns of slew at SS (runs r16 and r17).
lassign [$input_buffer getLocation] driver_x driver_y
set step [expr {50.0 * $dbu}]
set repeaters 0
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] load_x load_y
  set hops [expr {int((abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $step)}]
  set load $iterm
  for {set hop $hops} {$hop >= 1} {incr hop -1} {
    set fraction [expr {double($hop) / ($hops + 1)}]
    set repeater [odb::dbInst_create $block $branch_master scan_en_repeater_$repeaters]
    set segment [odb::dbNet_create $block scan_en_repeated_$repeaters]
    $load disconnect
    $load connect $segment
    [$repeater findITerm Y] connect $segment
    [$repeater findITerm A] connect $enable_net
    $repeater setLocation [expr {int($driver_x + $fraction * ($load_x - $driver_x))}] \
      [expr {int($driver_y + $fraction * ($load_y - $driver_y))}]
    $repeater setPlacementStatus PLACED
    set load [$repeater findITerm A]
    incr repeaters
  }
}
puts "place_repair: $repeaters repeaters to the root buffers"

# Repair slew and load with the test inputs free, then hold them again
# Estimate the tree's new nets first, because repair_design sees no wire on a net that it did not build and left
# the root level at 1.0 ns of slew (run r16).
estimate_parasitics -placement
repair_design
foreach port_name {scan_en test_mode} {
  set_case_analysis 0 [get_ports $port_name]
  set loads [[[$block findBTerm $port_name] getNet] getITermCount]
  puts "place_repair: $port_name drives $loads pin(s) after buffering"
  if {$loads != 1} {
    error "place_repair: $port_name still drives $loads pins"
  }
}
