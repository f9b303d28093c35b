# Timing of one mode at one corner, on the extracted wires of that corner
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
source [file join [file dirname [info script]] .. parasitics.tcl]
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set report $::env(VIEWS_REPORT)
set title "Heron-SDIRX revision $::env(VIEWS_REV), mode $::env(SIGNOFF_MODE), corner $::env(VIEWS_CORNER)"
set channel [open $report w]
puts $channel $title
foreach check $::env(VIEWS_CHECKS) {
  puts $channel [format "worst %s slack %.3f ns, total negative %.3f ns" \
    [dict get {max setup min hold} $check] [worst_slack -$check] [total_negative_slack -$check]]
}
close $channel

foreach check $::env(VIEWS_CHECKS) {
  report_checks -path_delay $check -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
