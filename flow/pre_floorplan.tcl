# Floorplan preparation

# Keep the clamp bits through dead logic removal
# Nothing reads the clamp bits in the base revision, so the floorplan step would remove them together with the
# comparators behind them (some 2,500 cells), and the clamp flag change order could not be made within its cell
# budget. The mark is cleared again after the floorplan step, in scan_swap.tcl.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_recon_loop.u_recon.clamp*} [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr kept
}
if {$kept != 17} {
  error "pre_floorplan: $kept clamp bit registers found, 17 expected (16 bits and their valid)"
}
puts "pre_floorplan: $kept clamp bit registers kept"

source $::env(FLOW_DIR)/die_size.tcl
