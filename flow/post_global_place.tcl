# After global placement

# Keep the first pass-through stage at the north edge
# Each first-stage register sits on two two-pin nets along one line, from its pt_in pin to its second-stage
# register in the south channel, so the global placer gains nothing by holding it north. In run r18 it left 31
# of them at the south end of the channel, where the tree clocked them late and broke the port skew limit. Put
# each one below its pin, within the north band, and let detailed placement find the sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_depth [expr {round(8.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_pass_through\.stage1\\?\[(\d+)\\?\]} [$inst getName] - bit]} continue
  set bterm [$block findBTerm "pt_in\[$bit\]"]
  if {$bterm eq "NULL"} {
    error "post_global_place: no port pt_in\[$bit\] for [$inst getName]"
  }
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  lassign [$inst getLocation] - y
  set top [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
  set y [expr {max($y, $top - $band_depth)}]
  $inst setLocation $x $y
  incr moved
}
if {$moved != 272} {
  error "post_global_place: found $moved first-stage pass-through registers, expected 272"
}
puts "post_global_place: $moved first-stage pass-through registers held within [expr {$band_depth / $dbu}] um of the north edge"

# Place the spare cells before stitching, so that their flops join the chains
uplevel #0 [list source $::env(FLOW_DIR)/spare_cells.tcl]

# Stitch scan chains by placement
source $::env(FLOW_DIR)/scan_chains.tcl
stitch_scan_chains 1
