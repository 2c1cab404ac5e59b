# Die size from the synthesised area

# Sum the cell and macro area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep the outline of RTL freeze
# The core was sized at freeze for the target aspect and utilisation from the synthesised area of that netlist
# (45.01%), and the outline is frozen with the RTL. Later netlists, such as the one that keeps the clamp bits for
# the change orders, start slightly fuller on the same core. The core keeps a margin of eight rows on every side
# for the pins and the outer grid rails.
set site_width 0.054
set row_height 0.270
set margin [expr {8 * $row_height}]
set core_width [expr {5082 * $site_width}]
set core_height [expr {629 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "die_size: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.2f%%), die %.2f x %.2f um (%.3f:1)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}] $die_width $die_height \
  [expr {$die_width / $die_height}]]

# Record the measured area for the floorplan check
set record [open $::env(REPORTS_DIR)/2_die_size.txt w]
puts $record "cell_area_um2 $cell_area"
puts $record "macro_area_um2 $macro_area"
close $record
