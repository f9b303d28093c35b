# Final database on extracted wires: slack at both corners and design rule misses
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORTS_DIR)/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_drv.rpt
