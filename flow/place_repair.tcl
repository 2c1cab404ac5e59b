# Setup repair after placement

# Repair setup on the placed netlist ahead of legalisation, because the stock placement stage fixes only slew,
# load and fanout. The worst tenth of the violating endpoints and 2,000 moves hold the step to about six minutes
# at 90,000 cells.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 10 -max_iterations 2000

# Buffer the test inputs
# The functional constraints hold scan_en and test_mode at 0, and neither buffer_ports nor repair_design touches
# a constant net, so lift the case analysis while each port gets its buffer and scan_en a tree for slew and load.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port_name {scan_en test_mode} {
  unset_case_analysis [get_ports $port_name]
  set bterm [$block findBTerm $port_name]
  set pin_box [$bterm getBBox]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu + 3.0}]
  set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name ${port_name}_input -net_name ${port_name}_buffered
}
repair_design
foreach port_name {scan_en test_mode} {
  set_case_analysis 0 [get_ports $port_name]
  set loads [[[$block findBTerm $port_name] getNet] getITermCount]
  puts "place_repair: $port_name drives $loads pin(s) after buffering"
  if {$loads != 1} {
    error "place_repair: $port_name still drives $loads pins"
  }
}
