# Floorplan target check

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set settings_file $::env(FLOORPLAN_SETTINGS)
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check_floorplan: PASS $name: $detail"
  } else {
    incr failed
    puts "check_floorplan: FAIL $name: $detail"
  }
}

# Read the floorplan settings
proc setting {text name} {
  if {![regexp -line "^export\\s+$name\\s*=\\s*(.*?)\\s*$" $text -> value]} {
    error "check_floorplan: $name is not set in the floorplan settings"
  }
  return $value
}
set handle [open $settings_file]
set settings [read $handle]
close $handle
set target_utilization [setting $settings CORE_TARGET_UTILIZATION]
set target_aspect [setting $settings CORE_ASPECT]
set max_layer [setting $settings MAX_ROUTING_LAYER]
puts "check_floorplan: targets utilisation $target_utilization%, aspect $target_aspect, top layer $max_layer"

# Read the placed design
read_db $results/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Check the outline
set aspect [expr {$die_width / $die_height}]
verdict aspect [expr {abs($aspect - $target_aspect) <= 0.02 && $die_width > $die_height}] \
  [format "die %.2f x %.2f um, aspect %.3f against %s within 0.02, long edges north and south" \
  $die_width $die_height $aspect $target_aspect]

# Check the starting utilisation from the synthesised area
# The floorplan measures the netlist by its LEF outlines. Yosys counts Liberty areas, which are a few percent
# smaller, so its figure only confirms the measurement.
set handle [open $reports/2_die_size.txt]
set measured [dict create {*}[read $handle]]
close $handle
set synth_area [expr {[dict get $measured cell_area_um2] + [dict get $measured macro_area_um2]}]
set handle [open $reports/synth_stat.txt]
set statistics [read $handle]
close $handle
if {![regexp {Chip area for module '\\vdcm_enc': ([0-9.]+)} $statistics -> liberty_area]} {
  error "check_floorplan: no chip area in $reports/synth_stat.txt"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $synth_area / $core_area}]
verdict utilisation [expr {abs($utilization - $target_utilization) <= 1.0 &&
  abs($synth_area - $liberty_area) <= 0.05 * $liberty_area}] \
  [format "synthesised %.1f um2 (Liberty %.1f um2) in a core of %.1f um2 is %.2f%% against %s%% within 1 point" \
  $synth_area $liberty_area $core_area $utilization $target_utilization]

# Check the routing layers
set top_pin_layer 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_pin_layer [expr {max($top_pin_layer, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set max_level [[[[ord::get_db] getTech] findLayer $max_layer] getRoutingLevel]
verdict routing_layer [expr {$max_layer eq "M7" && $top_pin_layer <= $max_level}] \
  "MAX_ROUTING_LAYER $max_layer, highest signal pin layer M$top_pin_layer"

# Check the macro row and orientations
proc macro_list {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set row_macros [macro_list *u_ram*]
set rams {}
foreach inst $row_macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend rams [list [[$inst getBBox] xMin] $inst]
  }
}
set rams [lsort -integer -index 0 $rams]
set row_ok [expr {[llength $rams] == 8}]
set orientations {}
set row_names {}
set index 0
foreach entry $rams {
  set inst [lindex $entry 1]
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  lappend orientations [$inst getOrient]
  lappend row_names [$inst getName]
  if {[$inst getOrient] ne $expected || [[$inst getBBox] yMin] != [$core yMin]} {
    set row_ok 0
  }
  incr index
}
set groups_ok [expr {[llength $row_names] == 8 && [llength [lsearch -all $row_names *u_line_buf*]] == 4 &&
  [lsearch -all $row_names *u_line_buf*] eq {0 1 2 3}}]
verdict macro_row [expr {$row_ok && $groups_ok}] \
  "eight fakeram_256x128 on the south core edge, line buffer west, orientations $orientations"

# Check the channels between the SRAMs
set widths {}
set channels_ok [expr {[llength $rams] == 8}]
for {set i 0} {$i + 1 < [llength $rams]} {incr i} {
  set gap [um [expr {[[[lindex $rams [expr {$i + 1}] 1] getBBox] xMin] - [[[lindex $rams $i 1] getBBox] xMax]}]]
  lappend widths [format %.2f $gap]
  if {$i % 2 == 0 && $gap < 14.0} {
    set channels_ok 0
  }
  if {$i == 3 && $gap < 20.0} {
    set channels_ok 0
  }
}
verdict macro_channels $channels_ok "gaps $widths um, pin channels at least 14, pass channel at least 20"

# Check the coefficient FIFO
set fifos [macro_list *u_coef_out.u_ram*]
set fifo_ok [expr {[llength $fifos] == 2}]
foreach inst $fifos {
  if {[$inst getOrient] ne "R0" || [[$inst getBBox] xMax] < [$core xMax] - 2 * $dbu} {
    set fifo_ok 0
  }
}
if {$fifo_ok && [[[lindex $fifos 0] getBBox] xMin] != [[[lindex $fifos 1] getBBox] xMin]} {
  set fifo_ok 0
}
verdict fifo_macros $fifo_ok "two fakeram7_128x64 stacked at the east core edge, R0 with pins west"

# Check the keep-outs around every macro
set halo [expr {round(2.0 * $dbu)}]
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set keepout_ok 1
set intruders 0
foreach inst [concat [lmap entry $rams {lindex $entry 1}] $fifos] {
  set box [$inst getBBox]
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= [$box xMin] - $halo && [$blockage yMin] <= [$box yMin] - $halo &&
        [$blockage xMax] >= [$box xMax] + $halo && [$blockage yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    set keepout_ok 0
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  set cell [$inst getBBox]
  foreach entry $rams {
    set box [[lindex $entry 1] getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
verdict keepouts [expr {$keepout_ok && $intruders == 0}] \
  "2 um placement blockage around each macro, $intruders cells inside a halo"

# Check the pin sides
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [[lindex [$bterm getBPins] 0] getBBox]
}
proc pin_side {name} {
  global die
  set box [pin_box $name]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set pin_failures {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set side [pin_side $name]
  set box [pin_box $name]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set third [expr {[$die dx] / 3}]
  switch -glob $name {
    pix_* { set ok [expr {$side eq "west" && $y > [$die dy] / 2}] }
    apb_* - clk - rst_n - pclk - presetn - test_mode - scan_* { set ok [expr {$side eq "west"}] }
    qp_* - coef_* { set ok [expr {$side eq "east"}] }
    pt_in* { set ok [expr {$side eq "north" && $x >= $third && $x <= 2 * $third}] }
    pt_out* {
      set ok [expr {$side eq "south" && $x > [[[lindex $rams 3 1] getBBox] xMax] &&
        $x < [[[lindex $rams 4 1] getBBox] xMin]}]
    }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend pin_failures "$name ($side)"
  }
}
verdict pin_sides [expr {![llength $pin_failures]}] \
  "$signal_pins signal pins, misplaced: [expr {[llength $pin_failures] ? [lrange $pin_failures 0 9] : {none}}]"

# Check the first pass-through stage at the north edge
# The placement hook holds these registers in an 8 um band below their pins, and detailed placement may move
# them by a row or two, so 10 um is allowed. The fault target passes a smaller depth.
set stage1_depth [expr {[info exists ::env(STAGE1_DEPTH_UM)] ? $::env(STAGE1_DEPTH_UM) : 10.0}]
set stage1_count 0
set stage1_deepest 0.0
foreach inst [$block getInsts] {
  if {![string match {u_pass_through.stage1*} [$inst getName]]} continue
  incr stage1_count
  set stage1_deepest [expr {max($stage1_deepest, [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]])}]
}
verdict pass_through_stage1 [expr {$stage1_count == 272 && $stage1_deepest <= $stage1_depth}] \
  [format "%d of 272 first-stage registers, deepest %.2f um below the north core edge, at most %.1f" \
  $stage1_count $stage1_deepest $stage1_depth]

# Trace the scan chains
# Repair may buffer a chain net, so each link is followed through buffers and inverters to the next scan input.
proc next_scan_inputs {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return $found
}
set chain_lengths {}
set chained 0
set chain_ok 1
set bad_ends {}
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    set chain_ok 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while {$length < 100000} {
    set next [next_scan_inputs $net]
    if {[llength $next] > 1} {
      set chain_ok 0
    }
    if {![llength $next]} break
    set last [lindex $next 0]
    set net [[$last findITerm QN] getNet]
    incr length
  }
  lappend chain_lengths $length
  incr chained $length
  if {$last ne "" && [regexp {(sync|rst)_stage1} [$last getName]]} {
    lappend bad_ends [$last getName]
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set clk_lengths [lrange $chain_lengths 0 14]
set spread [expr {[llength $clk_lengths] ? [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] : -1}]
verdict scan_chains [expr {$chain_ok && [llength $chain_lengths] == 16 && $chained == $flops && $spread >= 0 &&
  $spread <= 2 && ![llength $bad_ends]}] \
  "16 chains of $chain_lengths flops ($chained of $flops traced, clk chains within $spread), ends on a first stage: [llength $bad_ends]"

# Check the threshold voltage mix
set cells 0
set super_low 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr super_low
  }
}
set share [expr {$cells ? 100.0 * $super_low / $cells : 100.0}]
verdict slvt_share [expr {$share <= 25.0}] [format "%d of %d cells SLVT (%.1f%%), at most 25%%" $super_low $cells $share]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
