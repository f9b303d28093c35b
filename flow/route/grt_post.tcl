# Global route figures: overflow, slack at both corners and design rule misses

# An empty incremental route writes the congestion left after the repairs
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt
set congested 0
if {[file exists $::env(REPORTS_DIR)/congestion_after_repair.rpt]} {
  set report [open $::env(REPORTS_DIR)/congestion_after_repair.rpt]
  set congested [regexp -all {violation type} [read $report]]
  close $report
}
puts "Global route: $congested congested gcells after repair"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_1_grt_drv.rpt
