# Placed design: constraint checks, slow-corner timing, and the DEF and netlist for later checks
source scripts/check_constraints.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
check_constraints $::env(SDC_FILE) $::env(BUILD_DIR)/placed/check_setup.rpt

set ::env(PARASITICS_CORNER) slow
source flow/parasitics.tcl
estimate_parasitics -placement

# Timing at the slow corner
set report $::env(BUILD_DIR)/placed/timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
puts [format "Placed: WNS %.3f ns, TNS %.3f ns, hold %.3f ns, %d instances" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
  [llength [[ord::get_db_block] getInsts]]]

write_def $::env(BUILD_DIR)/placed.def
write_verilog $::env(BUILD_DIR)/placed.v
