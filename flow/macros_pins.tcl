# Macro and pin placement

source $::env(FLOW_DIR)/grid_plan.tcl

# Read the outline in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Spacing plan in um
set pin_channel 14.04
set pass_channel 20.0
set back_gap 2.16
set site_width 0.054
set stack_grid 2.16

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_fixed_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "macros_pins: %s at (%.3f, %.3f) %s" $name $x $y $orientation]
}

# Find the macro groups
set line_macros [macros_matching *u_line_buf.u_ram*]
set recon_macros [macros_matching *u_recon_buf.u_ram*]
set fifo_macros [macros_matching *u_coef_out.u_ram*]
if {[llength $line_macros] != 4 || [llength $recon_macros] != 4 || [llength $fifo_macros] != 2} {
  error "macros_pins: expected 4 line buffer, 4 reconstruction and 2 FIFO macros, found\
    [llength $line_macros], [llength $recon_macros] and [llength $fifo_macros]"
}
set ram_width [expr {[[[$block findInst [lindex $line_macros 0]] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[$block findInst [lindex $line_macros 0]] getMaster] getHeight] / double($dbu)}]
set fifo_width [expr {[[[$block findInst [lindex $fifo_macros 0]] getMaster] getWidth] / double($dbu)}]
set fifo_height [expr {[[[$block findInst [lindex $fifo_macros 0]] getMaster] getHeight] / double($dbu)}]

# Place the SRAM row along the south edge
# Each bank pair shares one channel: the left macro is mirrored so that its left-edge pins face the right one.
set pair_width [expr {2 * $ram_width + $pin_channel}]
set middle [expr {($core_lx + $core_ux) / 2.0}]
set group_width [expr {2 * $pair_width + $back_gap}]
set line_start [snap_down [expr {$middle - $pass_channel / 2.0 - $group_width}] $site_width]
set recon_start [snap_up [expr {$middle + $pass_channel / 2.0}] $site_width]

# Push a group flush to the core edge rather than leave a strip of rows too narrow for a strap
set min_strip 10.0
if {$line_start - $core_lx < $min_strip} {
  set line_start [snap_up $core_lx $site_width]
}
if {$core_ux - ($recon_start + $group_width) < $min_strip} {
  set recon_start [snap_down [expr {$core_ux - $group_width - 0.2}] $site_width]
}
if {$recon_start - ($line_start + $group_width) < $pass_channel} {
  error "macros_pins: the core is [expr {$core_ux - $core_lx}] um wide, too narrow for the SRAM row"
}
set row_y $core_ly
set channel_ranges {}
foreach {group start} [list $line_macros $line_start $recon_macros $recon_start] {
  set x $start
  foreach {left right} $group {
    place_fixed_macro $left $x $row_y MY
    set channel_lx [expr {$x + $ram_width}]
    set x [snap_up [expr {$channel_lx + $pin_channel}] $site_width]
    place_fixed_macro $right $x $row_y R0
    lappend channel_ranges [list $channel_lx $x]
    set x [snap_up [expr {$x + $ram_width + $back_gap}] $site_width]
  }
}
set pass_lx [expr {$line_start + $group_width}]
set pass_ux $recon_start
set row_top [expr {$row_y + $ram_height}]

# Stack the coefficient FIFO at the east edge with its pins facing west
set fifo_x [snap_down [expr {$core_ux - $fifo_width}] $site_width]
set fifo_y [snap_down [expr {($row_top + $core_uy) / 2.0 - $fifo_height - $stack_grid / 2.0}] $stack_grid]
foreach name $fifo_macros {
  place_fixed_macro $name $fifo_x $fifo_y R0
  set fifo_y [snap_up [expr {$fifo_y + $fifo_height + $stack_grid}] $stack_grid]
}

# Keep standard cells out of a halo around every macro, as wide as the row cut around it
set halo $::env(MACRO_ROWS_HALO_X)
foreach name [concat $line_macros $recon_macros $fifo_macros] {
  set box [[$block findInst $name] getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Pin tracks
proc track_positions {layer_name low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set direction [[[[ord::get_db] getTech] findLayer $layer_name] getDirection]
  set coordinates [expr {$direction eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set found {}
  foreach coordinate $coordinates {
    set position [expr {$coordinate / double($dbu)}]
    if {$position >= $low && $position <= $high} {
      lappend found $position
    }
  }
  return $found
}

proc spread_pins {names layer side low high} {
  set slots [track_positions $layer $low $high]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "spread_pins: $count pins do not fit on $layer between $low and $high um"
  }
  set step [expr {double([llength $slots]) / $count}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_ux [expr {[$die xMax] / double($dbu)}]
  set die_uy [expr {[$die yMax] / double($dbu)}]
  for {set i 0} {$i < $count} {incr i} {
    set position [lindex $slots [expr {int(($i + 0.5) * $step)}]]
    switch $side {
      west {set location [list 0 $position]; set size {0.5 0.024}}
      east {set location [list $die_ux $position]; set size {0.5 0.024}}
      south {set location [list $position 0]; set size {0.024 0.5}}
      north {set location [list $position $die_uy]; set size {0.024 0.5}}
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "port_names: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Place the west edge pins
# Pixels enter in the north half, next to the line buffer's write side. Clocks, resets, APB and test pins share the
# south half.
set west_middle [expr {$die_uy / 2.0}]
spread_pins [port_names {pix_valid pix_ready pix_sof pix_eol pix_data*}] M4 west [expr {$west_middle + 2}] \
  [expr {$core_uy - 2}]
spread_pins [port_names {clk rst_n pclk presetn apb_* test_mode scan_en scan_in* scan_out*}] M4 west \
  [expr {$core_ly + 2}] [expr {$west_middle - 2}]

# Place the east edge pins
spread_pins [port_names {qp_* coef_*}] M4 east [expr {$row_top + 2}] [expr {$core_uy - 2}]

# Place the pass-through inputs on the north edge middle third
spread_pins [port_names {pt_in*}] M5 north [expr {$die_ux / 3.0}] [expr {2.0 * $die_ux / 3.0}]

# Place the pass-through outputs in the mouth of the pass channel
# Two layers give room for 272 pins in 20 um. Positions under a strap of the same layer are left out, so every
# pin can leave the edge on its own layer.
set slots {}
foreach layer {M5 M7} {
  set strap_ranges {}
  foreach {strap width spacing pitch offset} $::grid_straps {
    if {$strap ne $layer} continue
    for {set x [expr {$core_lx + $offset}]} {$x < $die_ux} {set x [expr {$x + $pitch}]} {
      lappend strap_ranges [list [expr {$x - 0.1}] [expr {$x + 2 * $width + $spacing + 0.1}]]
    }
  }
  set index 0
  foreach x [track_positions $layer [expr {$pass_lx + 1}] [expr {$pass_ux - 1}]] {
    if {[incr index] % 2} continue
    set blocked 0
    foreach range $strap_ranges {
      if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend slots [list $x $layer]
    }
  }
}
set slots [lsort -real -index 0 $slots]
set pass_outputs [port_names {pt_out*}]
set step [expr {double([llength $slots]) / [llength $pass_outputs]}]
if {$step < 1} {
  error "macros_pins: [llength $pass_outputs] pass-through outputs need more than [llength $slots] slots"
}
for {set i 0} {$i < [llength $pass_outputs]} {incr i} {
  lassign [lindex $slots [expr {int(($i + 0.5) * $step)}]] x layer
  set width [expr {$layer eq "M5" ? 0.024 : 0.032}]
  place_pin -pin_name [lindex $pass_outputs $i] -layer $layer -location [list $x 0] -pin_size [list $width 0.5] \
    -force_to_die_boundary
}
puts [format "macros_pins: pass channel %.2f to %.2f um, %d output slots" $pass_lx $pass_ux [llength $slots]]
