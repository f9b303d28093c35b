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
# gives only as a lumped load. Where INPUT_BUFFER_AFTER_REPAIR is 1, an input whose only cell
# stands farther than INPUT_BUFFER_REPAIR_REACH from its pin gets a new buffer beside the pin,
# held against later repairs. The base layout of run 013 was made without this step.
if {$::env(INPUT_BUFFER_AFTER_REPAIR)} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [ord::microns_to_dbu $::env(INPUT_BUFFER_REPAIR_REACH)]
  set restored {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [string match clk_* [$bterm getName]]} {
      continue
    }
    set sinks [$net getITerms]
    if {[llength $sinks] != 1} {
      continue
    }
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set first [[lindex $sinks 0] getInst]
    lassign [$first getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $pin_x) + abs($inst_y - $pin_y)}]
    if {$distance <= $reach} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name input_buffer -net_name input_net
    set sinks [[$bterm getNet] getITerms]
    set buffer [[lindex $sinks 0] getInst]
    if {[llength $sinks] != 1 || [$buffer getName] eq [$first getName]} {
      error "input buffers: no new buffer on [$bterm getName]"
    }
    set master [$buffer getMaster]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend restored $buffer
    puts [format "Input buffers: %s had its first cell %s %.1f um from the pin" [$bterm getName] \
      [$first getName] [ord::dbu_to_microns $distance]]
  }
  # A buffer that the legalizer could not keep within reach of its pin, where the rows near the
  # pin are taken or blocked, gains nothing and is taken out again
  if {[llength $restored]} {
    detailed_placement
    set kept {}
    set removed {}
    foreach buffer $restored {
      set bterm [lindex [[[$buffer findITerm A] getNet] getBTerms] 0]
      set pin_box [$bterm getBBox]
      lassign [$buffer getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - ([$pin_box xMin] + [$pin_box xMax]) / 2)
                          + abs($inst_y - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
      if {$distance <= $reach} {
        lappend kept $buffer
      } else {
        lappend removed [$buffer getName]
        puts [format "Input buffers: %s legalized %.1f um from the pin, taken out" [$bterm getName] \
          [ord::dbu_to_microns $distance]]
      }
    }
    if {[llength $removed]} {
      remove_buffers {*}$removed
      foreach name $removed {
        if {[$block findInst $name] ne "NULL"} {
          error "input buffers: $name was not taken out"
        }
      }
    }
    check_placement -verbose
    foreach buffer $kept {
      $buffer setDoNotTouch 1
    }
    set restored $kept
    estimate_parasitics -placement
  }
  puts "Input buffers: [llength $restored] put back beside their pins after repair"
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
