# After the tree: memory branch, aligner leaves, ring tree, then repair at both corners
source $::env(FLOW_DIR)route/sram_clock.tcl
source $::env(FLOW_DIR)route/aligner_leaves.tcl

# The ring clock needs a tree of its own even where the builder leaves it a bare net
set ring_net [[[ord::get_db_block] findBTerm clk_ring] getNet]
set ring_sinks 0
foreach iterm [$ring_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    incr ring_sinks
  }
}
if {$ring_sinks} {
  insert_buffer -buffer_cell sg13g2_buf_8 -net clk_ring -buffer_name ring_clock_buffer -net_name ring_clock
  puts "Ring clock: buffered $ring_sinks sinks at the port"
}
detailed_placement

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Input buffers beside their pins again, after the repair
# Setup repair can take an input's buffer out and put a rebuffer cell beside the loads instead,
# up to 0.7 mm from the pin, and the driver outside then sees the whole wire, which a timing view
# gives only as a lumped load.
if {$::env(INPUT_BUFFER_AFTER_REPAIR)} {
  source $::env(FLOW_DIR)route/input_buffers.tcl
  set restored [input_buffers::restore [ord::microns_to_dbu $::env(INPUT_BUFFER_REPAIR_REACH)]]
  puts "Input buffers: [llength $restored] put back beside their pins after repair"
  estimate_parasitics -placement
}

# Chains of rebuffer cells that setup repair can string along side paths
set block [ord::get_db_block]
set rebuffers 0
set longest 0
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  incr rebuffers
  set length 0
  while {$inst ne "NULL" && [string match rebuffer* [$inst getName]]} {
    incr length
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      break
    }
    set sinks [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    set inst [expr {[llength $sinks] == 1 ? [[lindex $sinks 0] getInst] : "NULL"}]
  }
  set longest [expr {max($longest, $length)}]
}
puts "Rebuffer cells after repair: $rebuffers, longest chain $longest"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
