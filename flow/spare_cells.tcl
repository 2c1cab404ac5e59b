# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_suffix _ASAP7_75t_R

set spare_mix [dict create \
  clamp {OR5x1 OR5x1 OR5x1 OR4x1 OR4x1 AND5x1 AND5x1 AND5x1 AND4x1 AND4x1 AND2x2 AND2x2 NOR2x1 NOR2x1 NAND2x2
    NAND2x2 OA21x2 OA21x2 INVx1 INVx1 BUFx4f BUFx4f BUFx4f BUFx2 BUFx2 BUFx2 SDFHx1:clk SDFHx1:clk} \
  apb {SDFHx1:clk SDFHx1:clk SDFHx1:clk SDFHx1:clk SDFHx1:pclk SDFHx1:pclk SDFHx1:pclk SDFHx1:pclk SDFHx1:pclk
    SDFHx1:pclk OR5x1 OR5x1 OR5x1 AND5x1 AND5x1 AND4x1 AND4x1 AND2x2 AND2x2 AND2x2 AND2x2 NAND2x2 NAND2x2 NAND2x2
    NAND2x2 NOR2x1 NOR2x1 NOR2x1 NOR2x1 NOR3x1 NOR3x1 OA21x2 OA21x2 OA21x2 AO22x1 AO22x1 AO31x2 AO31x2 INVx1 INVx1
    INVx1 INVx1 BUFx4f BUFx4f BUFx4f BUFx2 BUFx2 BUFx2} \
  lane {AO22x2 AO21x2 AND2x2 OR2x2 NAND2x2 INVx2 BUFx4f BUFx4f} \
  grid {AO22x1 OA21x2 AND2x2 OR2x2 NAND2x2 NOR2x1 INVx2 BUFx4f SDFHx1:clk}]

# Find the centre of the flops whose names match
proc flop_centre {pattern} {
  set x 0
  set y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    incr count
  }
  if {!$count} {
    error "spare_cells: no flop matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

proc clock_net {port} {
  set net [[$::block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "spare_cells: the $port port has no net"
  }
  return $net
}

# Place a group around a point
# Cells stand four to a row, 3 um apart, on every other row, so that detailed placement finds sites close by.
# Every cell but the flops is marked do-not-touch, and so is the tie net. The flops stay unmarked, because the
# database refuses a new connection to a marked cell, and the scan stitching and the clock tree connect theirs.
proc add_group {group index point} {
  global block db dbu core spare_mix spare_suffix
  set prefix spare_${group}_$index
  set cells [dict get $spare_mix $group]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1$spare_suffix] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  set position 0
  foreach entry $cells {
    lassign [split $entry :] cell clock
    set master [$db findMaster $cell$spare_suffix]
    if {$master eq "NULL"} {
      error "spare_cells: the kit has no $cell$spare_suffix"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_${position}_$cell]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect [clock_net $clock]}
        SE {$iterm connect [clock_net scan_en]}
        SI {}
        default {$iterm connect $tie_net}
      }
    }
    lappend members $inst
    incr position
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set slot 0
  foreach inst $members {
    set x [expr {[lindex $point 0] + (($slot % 4) - 2) * 3 * $dbu}]
    set y [expr {[lindex $point 1] + (($slot / 4) - [llength $members] / 8) * 2 * $row_height}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr slot
  }
  $tie_net setDoNotTouch 1
  return [expr {[llength $members] - 1}]
}

# Skip grid points on a macro and its halo
proc on_macro {x y} {
  set halo [expr {4 * $::dbu}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

# Add the groups
# clamp  the OR of the clamp bits and the clamp event, beside the clamp registers
# apb    the flag, its clear and the read path, beside the APB registers
# lane   quantizer changes, beside each lane's stage 9 registers
# grid   changes not yet known, over the core
set total 0
set groups 0
lassign [flop_centre {^u_recon_loop\.u_recon\.clamp_(bits|valid)}] x y count
incr total [add_group clamp 0 [list $x $y]]
incr groups
puts "spare_cells: clamp group at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um, beside $count clamp registers"
lassign [flop_centre {^u_apb_regs\.}] x y count
incr total [add_group apb 0 [list $x $y]]
incr groups
puts "spare_cells: APB group at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um, beside $count APB registers"
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [flop_centre "^u_recon_loop\\.u_quant\\.(sum9|carry9)\\\[$lane\\\]"] x y count
  incr total [add_group lane $lane [list $x $y]]
  incr groups
  puts "spare_cells: lane $lane group at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um, beside $count registers"
}

# Spread the grid over the logic band north of the macro row
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[string match fakeram_256x128* [[$inst getMaster] getName]]} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set band_height [expr {[$core yMax] - $band_bottom}]
set columns 8
set rows 3
set index 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ([$core dx] * (2 * $column + 1)) / (2 * $columns)}]
    set y [expr {$band_bottom + ($band_height * (2 * $row + 1)) / (2 * $rows)}]
    if {[on_macro $x $y]} {
      puts "spare_cells: grid point ([expr {$x / $dbu}], [expr {$y / $dbu}]) um is on a macro"
      continue
    }
    incr total [add_group grid $index [list $x $y]]
    incr groups
    incr index
  }
}
puts "spare_cells: $total spare cells in $groups groups, $index of them on the grid, each group with its tie cell"

# Put the spare strap tie beside the strap tie
# The high tie of the chroma offset select has no connection, so global placement leaves it anywhere. A change
# order that ties the strap high then needs only a short wire.
set low_tie [$block findInst chroma_sixth_strap_lo]
set high_tie [$block findInst chroma_sixth_strap_hi]
if {$low_tie eq "NULL" || $high_tie eq "NULL"} {
  error "spare_cells: no chroma_sixth_strap_lo or chroma_sixth_strap_hi"
}
lassign [$low_tie getLocation] x y
$high_tie setLocation [expr {$x + [[$low_tie getMaster] getWidth]}] $y
$high_tie setPlacementStatus PLACED
puts "spare_cells: [$high_tie getName] placed beside [$low_tie getName]"

# Connect the supply pins of the new cells
# Run r31 left the supply pins of 347 cells added after the grid stage on no net, and the sign-off's grid check
# failed on 694 pins. global_connect skips cells marked do-not-touch, so each mark is lifted for the connection.
set power [$block findNet VDD]
set ground [$block findNet VSS]
set supplied 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_|chroma_sixth_strap_)} [$inst getName]]} continue
  set marked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER {$iterm connect $power}
      GROUND {$iterm connect $ground}
    }
  }
  $inst setDoNotTouch $marked
  incr supplied
}
puts "spare_cells: supply pins of $supplied cells connected"
