# Setup and hold repair on extracted parasitics, as an ECO on the routed and filled database
# Placement estimates and global routes read some long wires on small cells far better than
# extraction does, so the last setup repair runs on the routed wires themselves.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)routing_layers.tcl

# Extracted wires, as sign-off reads them, each corner through its own scaled parasitics file.
# Placement estimates and global routes had hidden up to 0.39 ns on long nets into the release
# loop (run 009).
parasitics::extract $::env(RESULTS_DIR)/5_4_eco_before
puts [format "ECO before: setup %.3f ns, TNS %.3f ns, hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Places and masters before the repair, to find the nets it touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
if {$::env(INPUT_BUFFER_AFTER_ROUTE)} {
  source $::env(FLOW_DIR)route/input_buffers.tcl
  set restored [input_buffers::restore [ord::microns_to_dbu $::env(INPUT_BUFFER_REPAIR_REACH)]]
  puts "ECO: [llength $restored] input buffers put back beside their pins"
}
detailed_placement
check_placement

# Wires of every net on a new, moved or resized cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Slack on the new wires
parasitics::extract $::env(RESULTS_DIR)/5_4_eco
puts [format "ECO after: setup %.3f ns, TNS %.3f ns, hold %.3f ns" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/5_4_eco_timing.rpt

write_db $::env(RESULTS_DIR)/5_4_eco.odb
