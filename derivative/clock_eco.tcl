# Clock groups evened out on the routed wires
# Placement estimates price the trunk's long wires far from what extraction reads, so the trunk
# and the local trees are balanced here, as an ECO on the routed database. A group is the tree
# under one tap, or one gate with its leaf drivers. Each group whose latest leaf arrives early
# against the latest group gets delay cells ahead of its tap or gate, never more than it is early
# by, so the latest leaf stays where it was.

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
source $::env(FLOW_DIR)routing_layers.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc leaves_below {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL"} {
        lappend nets [$output getNet]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $leaves
}

# Groups: the pin ahead of which delay goes, the cells that drive the leaves, the leaves
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_tap_\d+_buffer$} $name]} {
    dict set groups $name [list $name/A [list $inst] [leaves_below [[$inst findITerm X] getNet]]]
  } elseif {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set gated_net [[$inst findITerm GCLK] getNet]
    set drivers [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    dict set groups $name [list $name/CLK $drivers [leaves_below $gated_net]]
  }
}

# Late arrival at the slow corner, which every group scales alike
proc group_latest {pins} {
  set latest -1e9
  foreach pin [get_pins $pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc measure {groups} {
  set latest {}
  dict for {name group} $groups {
    dict set latest $name [group_latest [lindex $group 2]]
  }
  return $latest
}

# Reroutes every net on a new or changed cell
proc reroute {before} {
  set block [ord::get_db_block]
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
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_clock_eco_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  return [dict size $touched]
}

proc snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# Delay cells ahead of each early group, each counted at its delay into a tap buffer, and only
# where the group stays early after it
proc add_delay_cells {groups latest target} {
  set block [ord::get_db_block]
  set inserted 0
  dict for {name group} $groups {
    set early [expr {$target - [dict get $latest $name]}]
    lassign [split [lindex $group 0] /] inst_name pin_name
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    foreach {master delay} $::env(CLOCK_ECO_DELAYS) {
      while {$early >= $delay} {
        set feed [[$inst findITerm $pin_name] getNet]
        set held [list [$inst isDoNotTouch] [$feed isDoNotTouch]]
        $inst setDoNotTouch 0
        $feed setDoNotTouch 0
        set cell [insert_buffer -buffer_cell $master -load_pins [list $inst_name/$pin_name] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_balance -net_name clock_balance]
        $inst setDoNotTouch [lindex $held 0]
        $feed setDoNotTouch [lindex $held 1]
        set_dont_touch $cell
        set early [expr {$early - $delay}]
        incr inserted
      }
    }
  }
  return $inserted
}

# Smaller drivers for what is left: a tap buffer, or a gate's leaf drivers, steps down
# CLOCK_ECO_SIZES while that brings the group's latest leaf nearer the target without passing it,
# as the timer reads it on the routed wires. A smaller tap buffer lightens its band's net a little,
# so the taps go first and the gates, whose leaf drivers reach no other group, follow.
proc size_cells {cells leaves target} {
  set db [ord::get_db]
  set original [[lindex $cells 0] getMaster]
  set kept $original
  set best [group_latest $leaves]
  set sizes $::env(CLOCK_ECO_SIZES)
  foreach size [lrange $sizes [lsearch -exact $sizes [$original getName]]+1 end] {
    set master [$db findMaster $size]
    foreach cell $cells {
      set held [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $cell swapMaster $master
      $cell setDoNotTouch $held
    }
    set value [group_latest $leaves]
    if {$value > $best && $value <= $target} {
      set kept $master
      set best $value
    }
  }
  foreach cell $cells {
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $cell swapMaster $kept
    $cell setDoNotTouch $held
  }
  expr {$kept ne $original}
}

proc size_drivers {groups target} {
  set resized 0
  foreach kind {tap gate} {
    set latest [measure $groups]
    dict for {name group} $groups {
      lassign $group pin drivers leaves
      if {[string match clock_tap_* $name] != ($kind eq "tap")} {
        continue
      }
      if {$target - [dict get $latest $name] >= $::env(CLOCK_ECO_SIZE_STEP)} {
        incr resized [size_cells $drivers $leaves $target]
      }
    }
  }
  return $resized
}

parasitics::extract $::env(RESULTS_DIR)/5_3_clock_eco_0
set latest [measure $groups]
set target [tcl::mathfunc::max {*}[dict values $latest]]
puts [format "Clock ECO before: %d groups, latest leaves %.3f to %.3f ns" [dict size $groups] \
  [tcl::mathfunc::min {*}[dict values $latest]] $target]

# Rounds: delay cells, smaller drivers, then delay cells where a step's worth is still missing
set round 0
foreach step {cells sizes cells} {
  incr round
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  if {$step eq "cells"} {
    set changed [add_delay_cells $groups $latest $target]
  } else {
    set changed [size_drivers $groups $target]
  }
  detailed_placement
  check_placement
  set rerouted [reroute $before]
  parasitics::extract $::env(RESULTS_DIR)/5_3_clock_eco_$round
  set latest [measure $groups]
  puts [format "Clock ECO round %d: %d changes (%s), %d nets routed again, latest leaves %.3f to %.3f ns" \
    $round $changed $step $rerouted [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]]]
}

write_db $::env(RESULTS_DIR)/5_route_balanced.odb
