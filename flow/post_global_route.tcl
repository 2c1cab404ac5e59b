# Global route judgement

set report $::env(REPORTS_DIR)/5_1_grt_checks.rpt
file delete -force $report

# Repair setup again after the hold repair
# The hold buffers, their legalisation and the incremental route cost up to 93 ps on the predictor paths in
# run r40 (-19 ps after the setup repair, -112 ps at the end of the stage), so setup gets one more pass on the
# final global route before the stage is judged. Hold is repaired again on the routed database.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  puts "post_global_route: setup repair after the hold repair"
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}

# Report setup at the slow corner and hold at the fast corner
puts "post_global_route: timing with global route parasitics"
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report

# Stop before detailed routing when setup is far from met
puts "post_global_route: worst setup [format %.1f $setup_slack] ps, worst hold [format %.1f $hold_slack] ps"
if {$setup_slack < $::env(GRT_SETUP_LIMIT)} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "post_global_route: setup slack $setup_slack ps is below the limit of $::env(GRT_SETUP_LIMIT) ps"
}
