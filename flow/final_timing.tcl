# TIMING BY CORNER
# The final report reads the parasitics once; each corner reads its own copy here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_timing.rpt
set channel [open $report w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $channel [format "%s %s worst slack %.2f ps, total negative slack %.2f ps" $corner $side \
      [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
  }
}
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -fields {slew cap fanout} >> $report
report_clock_skew >> $report
puts [exec head -4 $report]
