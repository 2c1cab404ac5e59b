# Placed design report

set report $::env(REPORTS_DIR)/3_place_checks.rpt
file delete -force $report
estimate_parasitics -placement

# Check the constraints
puts "place_report: checking constraints"
check_setup -verbose >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Report setup, worst at the slow corner, and hold, worst at the fast corner
puts "place_report: timing at the slow and fast corners"
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 >> $report

# Check the legality
puts "place_report: placement, macro and supply checks"
set output [open $report a]
if {[catch {check_placement -verbose} message]} {
  puts $output "check_placement failed: $message"
} else {
  puts $output "check_placement: clean"
}

# Check that every macro is fixed inside the core and overlaps no other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax] || ![$inst isFixed]} {
    lappend macro_faults "[$inst getName] outside the core or not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend macro_faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $macro_faults]} {
  puts $output "check_macros failed: $macro_faults"
} else {
  puts $output "check_macros: clean ([llength $macros] macros)"
}

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $output "check_power_grid $net failed: $message"
  } else {
    puts $output "check_power_grid $net: clean"
  }
}
close $output
puts "place_report: written $report"
