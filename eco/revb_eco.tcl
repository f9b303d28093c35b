# Revision B on a copy of the base's final database

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_5_base.odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)routing_layers.tcl

set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)

proc signal_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
}

# Cells and nets of the base, without fill, which goes back in at the end
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Masters, places and pins as last routed
proc snapshot {} {
  global block routed_places routed_pins
  set routed_places {}
  foreach inst [$block getInsts] {
    dict set routed_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set routed_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set routed_pins [$net getName] [signal_pins $net]
    }
  }
}
snapshot

# Masters of a cell's family (its name up to the drive strength), narrowest first
proc family_masters {master_name} {
  global family_cache
  if {![regexp {^(.*)_\d+$} $master_name -> family]} {
    return {}
  }
  if {![info exists family_cache($family)]} {
    set members {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^(.*)_\d+$} [$master getName] -> other] && $other eq $family} {
          lappend members [list [$master getWidth] $master]
        }
      }
    }
    set family_cache($family) [lsort -integer -index 0 $members]
  }
  return $family_cache($family)
}

# Cells of the base that the repairs may leave moved, at most
set move_budget 540

# Places new cells with every cell of the base held at its place. A base cell that a repair moved,
# or made too large for the room before its right neighbour, counts as moved. The most critical
# of these, up to the budget, are legalized where they stand; the others go back to their place,
# at the largest size of their family that fits there. A repair that rebuilds logic moves many
# cells (over 900) and upsizes others that no longer fit, while only a few of these carry the
# late paths.
proc legalize {} {
  global block before move_budget
  set db [ord::get_db]

  # base cells by row, at their places in the base
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set rows {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      lassign [dict get $before [$inst getName]] master x y orient
      dict lappend rows $y [list $x $inst]
    }
  }

  # cells that would leave their place, with the size that fits there and their slack
  set candidates {}
  foreach {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
      set inst [lindex $cells $i 1]
      lassign [dict get $before [$inst getName]] master x y orient
      if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
        continue
      }
      set displaced [expr {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]}]
      set fit ""
      if {[[$inst getMaster] getName] ne $master} {
        set room [expr {$i + 1 < $count ? [lindex $cells [expr {$i + 1}] 0] - $x : 1 << 30}]
        foreach span [dict get $row_spans $y] {
          lassign $span row_min row_max
          if {$row_min <= $x && $row_max > $x} {
            set room [expr {min($room, $row_max - $x)}]
          }
        }
        if {[[$inst getMaster] getWidth] > $room} {
          set family [family_masters $master]
          if {[lsearch -index 1 $family [$inst getMaster]] < 0} {
            set fit none
          } else {
            set fit [$db findMaster $master]
            foreach member $family {
              lassign $member width member_master
              if {$width <= $room && $width >= [$fit getWidth]} {
                set fit $member_master
              }
            }
          }
        }
      }
      if {!$displaced && $fit eq ""} {
        continue
      }
      set slack 1e9
      if {$fit ne "none"} {
        foreach pin [get_pins -of_objects [get_cells [list [$inst getName]]]] {
          set pin_slack [get_property $pin slack_max]
          if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
            set slack $pin_slack
          }
        }
      } else {
        set slack -1e9
      }
      lappend candidates [list $slack $inst $fit]
    }
  }

  # the most critical may move; the others are sized first and then put back, because a cell
  # moved while neighbours change size can be pushed aside again
  set candidates [lsort -real -index 0 $candidates]
  set moving [lrange $candidates 0 [expr {$move_budget - 1}]]
  set returning [lrange $candidates $move_budget end]
  foreach candidate $returning {
    lassign $candidate slack inst fit
    if {$fit ne ""} {
      $inst swapMaster $fit
    }
  }
  foreach candidate $returning {
    lassign $candidate slack inst fit
    lassign [dict get $before [$inst getName]] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }

  set free [lmap candidate $moving {lindex $candidate 1}]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $free} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "ECO legalize: [llength $returning] cells put back, [llength $moving] left to move"
  check_placement -verbose
}

# Removes the wires of every net whose pins changed, or whose cells moved or changed master,
# since the last route, and counts these with the nets that have lost their wires. A repair
# removes the wires of the nets that it tries, even where it takes every change back.
proc unroute_changes {} {
  global block routed_places routed_pins
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [signal_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set inst [$iterm getInst]
      set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      set changed [expr {![dict exists $routed_places [$inst getName]] || [dict get $routed_places [$inst getName]] ne $place}]
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr count
    } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Slack on extracted wires, each corner on its own scaled parasitics as sign-off reads them
proc time_wires {stage} {
  parasitics::extract $::env(RESULTS_DIR)/5_5_revb_$stage
  puts [format "ECO %s: setup %.3f ns, TNS %.3f ns, hold %.3f ns" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

global_route -start_incremental

# Revision B's logic, by the router's own ECO command
source $::env(ECO_NETLIST_TCL)

set new_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    lappend new_flops $inst
  }
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]

# Clock leaves
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock gate or the port at the root of a clock net, and the port behind any gate
proc clock_root {net {through_gates 0}} {
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      if {!$through_gates} {
        return [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

# Leaves that clock the base's flops, by the gate or port at their root. The netlist ECO may have
# tied a new flop to a net higher in the tree, which must not count as a leaf.
set leaves_by_root {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [net_driver $net] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"
        && [$iterm getInst] ni $new_flops} {
      dict lappend leaves_by_root [clock_root $net] $net
      break
    }
  }
}

# Spare sinks of each aligner: the ungated leaves that clock its release registers, or whose
# buffers stand within ALIGNER_LEAF_REACH of them, as the clock tree stage kept them
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set reach [ord::microns_to_dbu $::env(ALIGNER_LEAF_REACH)]
set release_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_quad\\?\[(\d+)\\?\]\.u_aligner\..*u_group\.} [$inst getName] -> quad]
      && [$inst findITerm CLK] ne "NULL" && $inst ni $new_flops} {
    dict lappend release_registers $quad $inst
  }
}
set aligner_leaves {}
dict for {quad registers} $release_registers {
  set xs [lmap inst $registers {lindex [$inst getLocation] 0}]
  set ys [lmap inst $registers {lindex [$inst getLocation] 1}]
  set lx [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
  set ly [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
  set ux [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
  set uy [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
  set leaves {}
  foreach inst $registers {
    dict set leaves [[$inst findITerm CLK] getNet] 1
  }
  foreach net [dict get $leaves_by_root clk_core] {
    lassign [[[net_driver $net] getInst] getLocation] x y
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      dict set leaves $net 1
    }
  }
  dict set aligner_leaves $quad [lmap net [dict keys $leaves] {
    if {[clock_root $net] ne "clk_core"} continue
    set net
  }]
}

# Each new flop leaves the leaf that the netlist ECO gave it for the nearest leaf of the same
# gate or port that stays within the fanout limit. An ungated flop of an aligner takes one of
# its aligner's spare sinks.
set joined {}
foreach flop $new_flops {
  # The flop starts at the centre of the pins on its data input and output, and takes the leaf
  # nearest to that place. Started among the registers of its leaf, an absent flop drove a long
  # wire to its loads, and the release loop ended 0.14 ns later after the repairs.
  set x 0
  set y 0
  set count 0
  foreach pin {D Q} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $flop} {
        set box [$other getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count} {
    set master [$flop getMaster]
    $flop setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
  }

  set clock_pin [$flop findITerm CLK]
  set root [clock_root [$clock_pin getNet]]
  if {$root eq "clk_core" && [regexp {^u_quad\\?\[(\d+)\\?\]\.u_aligner\.} [$flop getName] -> quad]} {
    set candidates [dict get $aligner_leaves $quad]
  } else {
    set candidates [dict get $leaves_by_root $root]
  }
  $clock_pin disconnect
  set best ""
  set best_distance 0
  foreach net $candidates {
    if {[sink_count $net] >= $fanout_limit} {
      continue
    }
    set leaf_distance [distance $flop [[net_driver $net] getInst]]
    if {$best eq "" || $leaf_distance < $best_distance} {
      set best $net
      set best_distance $leaf_distance
    }
  }
  if {$best eq ""} {
    error "revision B: no leaf of $root has a spare clock sink for [$flop getName]"
  }
  $clock_pin connect $best
  dict set joined [$flop getName] leaf [$best getName]
  dict set joined [$flop getName] port [clock_root $best 1]
}

# Base chains in shift order, the clk_ring chain last
set chains {}
set table [open $::env(ECO_SCAN_TABLE)]
while {[gets $table line] >= 0} {
  lassign [split $line \t] chain name
  dict lappend chains $chain $name
}
close $table

# Each new flop goes into the chain of its nearest scan flop of the same clock, after that flop,
# or before it where it ends its chain, so that every chain keeps its last flop
foreach flop $new_flops {
  set ring [expr {[dict get $joined [$flop getName] port] eq "clk_ring"}]
  set best_chain ""
  set best_index 0
  set best_distance 0
  dict for {chain names} $chains {
    if {($chain == $::env(SCAN_RING_CHAIN)) != $ring} {
      continue
    }
    set index 0
    foreach name $names {
      set other [$block findInst $name]
      if {$other ne "NULL"} {
        set flop_distance [distance $flop $other]
        if {$best_chain eq "" || $flop_distance < $best_distance} {
          set best_chain $chain
          set best_index $index
          set best_distance $flop_distance
        }
      }
      incr index
    }
  }
  set names [dict get $chains $best_chain]
  if {$best_index == [llength $names] - 1} {
    incr best_index -1
  }
  set successor [$block findInst [lindex $names [expr {$best_index + 1}]]]
  set shift_net [[$successor findITerm SCD] getNet]
  [$successor findITerm SCD] disconnect
  [$flop findITerm SCD] connect $shift_net
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
  }
  [$successor findITerm SCD] connect [$q getNet]
  dict set chains $best_chain [linsert $names [expr {$best_index + 1}] [$flop getName]]
  dict set joined [$flop getName] chain $best_chain
  dict set joined [$flop getName] after [lindex $names $best_index]
}

# New cells into the rows, then routed with the changed nets
legalize

# The grafted logic is repaired on global routes first, where the repair can rebuild its cones
# and place them. On extracted wires it only sizes and buffers, and the routed rounds keep less
# than the margin aimed at here: at 0.5 ns they stopped 0.24 ns short on run 042's base, so this
# one aims at 1.0.
unroute_changes
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "ECO global routes: setup %.3f ns" [worst_slack -max]]
global_route -start_incremental
repair_timing -setup -setup_margin 1.0 -skip_size_down {*}$::env(ECO_HELD_PLACE_ARGS)
legalize
puts [format "ECO rebuilt: setup %.3f ns" [worst_slack -max]]
puts "ECO routing: [unroute_changes] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_revb_drc.rpt -verbose 0
snapshot
time_wires netlist

# The clock tree stays as the base built it: its nets are kept from the repairs and its buffers
# are locked. Marked dont_touch alone, a leaf buffer was still moved by one site to make room.
set clock_nets {}
set clock_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
    [$driver getInst] setPlacementStatus LOCKED
    lappend clock_buffers [$driver getInst]
  }
}

# With the vias' resistance, the router's timer reads the rebuilt loop within 30 ps of sign-off
set setup_margin 0.2

# Setup repair on the routed wires, up to four rounds, then slew, load and fanout, which the
# netlist ECO ignores. Run the other way round, the setup repair added no buffers. The repairs
# move no cell, and legalize holds the moved ones to the budget.
set round 0
while {[incr round] <= 4 && ($round == 1 || [worst_slack -max] < $setup_margin)} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$::env(ECO_HELD_PLACE_ARGS)
  repair_design
  legalize
  set changed [unroute_changes]
  puts "ECO routing: $changed nets routed again after repair $round"
  global_route -end_incremental
  if {!$changed} {
    break
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_revb_drc.rpt -verbose 0
  snapshot
  time_wires repair_$round
}

# Slew and load once more, with every cell of the base held, so that the repair buffers a long net
# rather than growing its driver. A driver that a round grew goes back to its old size when it no
# longer fits its room, and on run 013's base that left a buf_1 driving 0.13 pF into lane 2's read
# address, at 1.08 ns of slew against the SRAM's 0.60 ns (run 014).
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
global_route -start_incremental
repair_design
foreach inst $held {
  $inst setDoNotTouch 0
}
legalize
set changed [unroute_changes]
puts "ECO routing: $changed nets routed again after the last repair of limits"
global_route -end_incremental
if {$changed} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_revb_drc.rpt -verbose 0
  snapshot
  time_wires limits
}

if {[set unrouted [unroute_changes]]} {
  error "revision B: $unrouted nets are left to route"
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}
foreach inst $clock_buffers {
  $inst setPlacementStatus PLACED
}

filler_placement $fill_masters
global_connect
check_placement
check_antennas
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/5_5_revb_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORTS_DIR)/5_5_revb_timing.rpt

# Change report against the base: counts, and where each new flop joined the clock tree and the
# scan chains
set added 0
set resized 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fill_masters} {
    continue
  } elseif {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set total [dict size $before]
set report [open $::env(REPORTS_DIR)/revb_eco.rpt w]
puts $report "Cells of the base      $total"
puts $report "Cells added            $added"
puts $report "Cells removed          $removed"
puts $report "Cells resized          $resized"
puts $report [format "Cells moved            %d (%.3f%% of the base's)" [llength $moved] [expr {100.0 * [llength $moved] / $total}]]
puts $report "Flops added            [llength $new_flops]"
puts $report ""
puts $report [join {"New flop" "Clock leaf" "Distance to the leaf's buffer (um)" "Scan chain" "After"} \t]
foreach flop $new_flops {
  set info [dict get $joined [$flop getName]]
  set leaf_buffer [[net_driver [[$flop findITerm CLK] getNet]] getInst]
  puts $report [join [list [$flop getName] [dict get $info leaf] [format %.1f [ord::dbu_to_microns [distance $flop $leaf_buffer]]] \
    [dict get $info chain] [dict get $info after]] \t]
}
puts $report ""
foreach inst $moved {
  puts $report "Moved\t[$inst getName]\t[[$inst getMaster] getName]"
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
