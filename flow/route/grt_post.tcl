# Global route figures: overflow, slack at both corners and design rule misses

# Overflow of the last route
# A route that ends without overflow stores no congestion markers, so the markers of the route
# before it stay in the database and its report repeats them. They are cleared first, and the
# empty incremental route then marks only the gcell edges that are still over their capacity.
set block [ord::get_db_block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete $::env(REPORTS_DIR)/congestion_after_repair.rpt
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt
set markers [$block findMarkerCategory "Global route"]
set congested [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
puts "Global route: $congested congested gcells after repair"
if {$congested} {
  error "global route ends with $congested gcell edges over capacity"
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_1_grt_drv.rpt
