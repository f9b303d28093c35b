# The flow's own slack on the final database, for comparison with sign-off: the worst setup
# endpoints at the slow corner, the worst hold endpoints at both corners, and the release loop's
# worst path into the SRAMs' read ports, on the flow's extraction of the routed wires

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)parasitics.tcl
parasitics::extract $::env(REPORT_DIR)/final

set count $::env(REPORT_PATHS)
set table [open $::env(REPORT_DIR)/flow_slack.tsv w]
puts $table "check\tcorner\tendpoint\tslack_ns"

proc endpoint_rows {table check corner paths} {
  foreach path $paths {
    set pin [get_property $path endpoint]
    puts $table [format "%s\t%s\t%s\t%.4f" $check $corner [get_full_name $pin] [get_property $path slack]]
  }
}

# Worst endpoints, one path each
set setup_paths [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack]
endpoint_rows $table setup slow [lrange $setup_paths 0 [expr {$count - 1}]]
foreach corner {fast slow} {
  set hold_paths [find_timing_paths -path_delay min -corner $corner -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  endpoint_rows $table hold $corner [lrange $hold_paths 0 [expr {$count - 1}]]
}

# Release loop: the aligners' flags and the line start tables' heads to the SRAMs' read ports
set starts {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match {u_quad*u_aligner*} $name] || [string match {u_lane*u_skew.u_table.*} $name]} {
    lappend starts $cell
  }
}
set read_ports [get_pins -quiet {u_lane*u_skew.u_sram.u_macro/B_ADDR* u_lane*u_skew.u_sram.u_macro/B_MEN}]
if {![llength $starts] || ![llength $read_ports]} {
  puts "FAIL the release loop's registers or read ports were not found"
  exit 1
}
set loop_paths [find_timing_paths -path_delay max -corner slow -from $starts -to $read_ports -group_path_count 1 \
  -endpoint_path_count 1]
endpoint_rows $table loop slow $loop_paths
close $table

puts [format "Flow slack: setup %.3f ns (slow), hold %.3f ns (fast) %.3f ns (slow), release loop %.3f ns" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow] \
  [get_property [lindex $loop_paths 0] slack]]
report_checks -path_delay max -corner slow -from $starts -to $read_ports -fields {cap slew fanout} -digits 3 \
  > $::env(REPORT_DIR)/release_loop.rpt
