# Hand-off views against the flat layout, one corner and one mode a run
# CHECK_VIEWS_PART is "model" (the abstract and the timing view, as a chip reads them) or "flat" (the
# final DEF with that corner's parasitics, then the comparison with what the model part wrote).

set part $::env(CHECK_VIEWS_PART)
set corner $::env(CHECK_VIEWS_CORNER)
set mode $::env(CHECK_VIEWS_MODE)
set figures_file $::env(CHECK_VIEWS_FIGURES)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# The two clocks are asynchronous, so the timer's note that they share no period is expected
suppress_message STA 1010

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Port figures of the loaded design at the worst path of one side, relative to the clock at its
# port. Latest (max): an input's setup (the capture period less the latest arrival that meets it)
# and an output's clock-to-output. Earliest (min): an input's hold (the earliest arrival that meets
# it) and an output's earliest clock-to-output. Clock uncertainty is left out, since a view carries
# none. An arrival counts from the input delay, ahead of any driving cell, so a driving cell's delay
# is part of the setup and hold figures.
proc port_figures {ports side} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set figures {}
  foreach name $ports {
    set port [get_ports $name]
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} {
      set path_end [lindex [find_timing_paths -from $port -path_delay $side] 0]
    } else {
      set path_end [lindex [find_timing_paths -to $port -path_delay $side] 0]
    }
    if {$path_end eq ""} {
      dict set figures $name [list none 0]
      continue
    }
    set points [get_property $path_end points]
    if {!$input} {
      dict set figures $name [list [dict get {max output min earliest} $side] [get_property [lindex $points end] arrival]]
      continue
    }
    set clock [get_property $path_end endpoint_clock]
    set start [get_property [lindex $points 0] arrival]
    set slack [get_property $path_end slack]
    if {$clock eq ""} {
      dict set figures $name [list bound [expr {$slack + $start}]]
    } elseif {$side eq "max"} {
      dict set figures $name [list setup [expr {[get_property $clock period] - $slack - $start}]]
    } else {
      dict set figures $name [list hold [expr {$start - $slack}]]
    }
  }
  return $figures
}

# Resets are bounded by set_max_delay -ignore_clock_latency, which a Liberty arc cannot carry,
# because the view's arcs count from the clock port through the tree.
proc compared {name} {
  expr {![string match rst_* $name]}
}

if {$part eq "model"} {
  read_lef $::env(CHECK_VIEWS_TECH_LEF)
  read_lef $::env(CHECK_VIEWS_LEF)

  # Abstract
  set block_name $::env(CHECK_VIEWS_NAME)
  set master [[ord::get_db] findMaster $block_name]
  if {$master eq "NULL"} {
    fail "the abstract holds no macro $block_name"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "$block_name is of class [$master getType], not BLOCK"
  }
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] $shapes
    } else {
      dict set pins [$mterm getName] [list [string tolower [$mterm getIoType]] $shapes]
    }
  }
  foreach net {VDD VSS} {
    if {![dict exists $supplies $net]} {
      fail "the abstract has no supply pin $net"
    }
    set layers [lsort -unique [lmap shape [dict get $supplies $net] {lindex $shape 0}]]
    if {$layers ne "TopMetal1"} {
      fail "supply pin $net is on $layers, not on TopMetal1 alone"
    }
  }
  set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer ni $blocked} {
      fail "the abstract has no obstruction on $layer"
    }
  }
  if {"TopMetal2" in $blocked} {
    fail "the abstract blocks TopMetal2, which belongs to the chip"
  }

  # Timing view, with the cell libraries for the constraints' driving cell
  foreach lef $::env(CHECK_VIEWS_CELL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_VIEWS_CELL_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(CHECK_VIEWS_LIB)
  set cells [get_lib_cells -quiet */$block_name]
  if {[llength $cells] != 1} {
    fail "the timing view holds [llength $cells] cells $block_name"
  }
  set library_pins {}
  foreach pin [get_lib_pins -of_objects $cells] {
    dict set library_pins [get_name $pin] [get_property $pin direction]
  }
  dict for {name direction} $library_pins {
    if {![dict exists $pins $name] && [lsearch -glob [dict keys $pins] "$name\\\[*"] < 0} {
      fail "pin $name of the timing view is missing from the abstract"
    }
  }
  dict for {name entry} $pins {
    if {![dict exists $library_pins $name]} {
      fail "pin $name of the abstract is missing from the timing view"
    }
    if {[dict get $library_pins $name] ne [lindex $entry 0]} {
      fail "pin $name is [lindex $entry 0] in the abstract and [dict get $library_pins $name] in the timing view"
    }
  }

  # A top with the block alone, its ports named after the block's, with buses by their bits
  set buses {}
  dict for {name entry} $pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $name {}
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set direction [lindex [dict get $pins [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]] 0]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  $direction $range$base;"
    lappend connections ".$base\($base\)"
  }
  set wrapper [file rootname $figures_file]_top.v
  set channel [open $wrapper w]
  puts $channel "module heron_views_top ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $block_name block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design heron_views_top
  read_sdc $::env(CHECK_VIEWS_SDC)

  set channel [open $figures_file w]
  puts $channel [list lef [list width [$master getWidth] height [$master getHeight] pins $pins]]
  foreach side {max min} {
    puts $channel [list $side [port_figures [dict keys $pins] $side]]
  }
  close $channel
  puts "Model $corner, mode $mode: abstract [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
    [dict size $pins] signal pins, supplies on TopMetal1; timing view read and linked"
  exit 0
}

if {$part ne "flat"} {
  fail "CHECK_VIEWS_PART is $part, not model or flat"
}

# Flat layout with this corner's parasitics and the sign-off constraints
set channel [open $figures_file]
set model [read $channel]
close $channel
read_lef $::env(CHECK_VIEWS_TECH_LEF)
foreach lef $::env(CHECK_VIEWS_CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_VIEWS_CELL_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_VIEWS_DEF)
read_spef $::env(CHECK_VIEWS_SPEF)
read_sdc $::env(CHECK_VIEWS_SDC)

# Abstract against the layout: outline, and each pin's direction and shapes
set block [ord::get_db_block]
set die [$block getDieArea]
set lef [dict get $model lef]
set problems {}
if {[$die dx] != [dict get $lef width] || [$die dy] != [dict get $lef height]} {
  lappend problems "outline: abstract [dict get $lef width] x [dict get $lef height], layout [$die dx] x [$die dy] (nm)"
}
set layout_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  dict set layout_pins [$bterm getName] [list [string tolower [$bterm getIoType]] $shapes]
}
foreach name [lsort -unique [concat [dict keys $layout_pins] [dict keys [dict get $lef pins]]]] {
  if {![dict exists $layout_pins $name] || ![dict exists $lef pins $name]} {
    lappend problems "pin $name is in only one of the abstract and the layout"
  } elseif {[lsort [dict get $layout_pins $name]] ne [lsort [dict get $lef pins $name]]} {
    lappend problems "pin $name: abstract [dict get $lef pins $name], layout [dict get $layout_pins $name]"
  }
}

# Timing view against the flat timing, port by port, latest and earliest arrivals
set tolerance_ns [expr {$::env(CHECK_VIEWS_TOLERANCE_PS) / 1000.0}]
set tolerance_share [expr {$::env(CHECK_VIEWS_TOLERANCE_PCT) / 100.0}]
puts [format "Views %s, mode %s, %s, tolerance %s ps or %s%%" $corner $mode $::env(CHECK_VIEWS_TITLE) \
  $::env(CHECK_VIEWS_TOLERANCE_PS) $::env(CHECK_VIEWS_TOLERANCE_PCT)]
foreach side {max min} {
  set view_figures [dict get $model $side]
  set flat_figures [port_figures [dict keys [dict get $lef pins]] $side]
  set rows {}
  dict for {name flat} $flat_figures {
    regexp {^(\w+)} $name -> group
    lassign $flat kind flat_value
    lassign [dict get $view_figures $name] view_kind view_value
    if {![compared $name]} {
      dict set rows $group [list $kind 0 "" 0 0 0 skip]
      continue
    }
    set difference [expr {$view_value - $flat_value}]
    set allowed [expr {max($tolerance_ns, $tolerance_share * abs($flat_value))}]
    set verdict [expr {$view_kind ne $kind || abs($difference) > $allowed ? "fail" : "pass"}]
    if {$verdict eq "fail"} {
      lappend problems [format "%s: view %s %.3f ns, flat %s %.3f ns" $name $view_kind $view_value $kind $flat_value]
    }
    # Each group keeps its count and its worst port, a failing one first
    set count 1
    if {[dict exists $rows $group]} {
      lassign [dict get $rows $group] - count - - - worst worst_verdict
      incr count
      set failing [expr {$verdict eq "fail"}]
      set worst_failing [expr {$worst_verdict eq "fail"}]
      if {$failing < $worst_failing || ($failing == $worst_failing && abs($difference) <= abs($worst))} {
        dict set rows $group [lreplace [dict get $rows $group] 1 1 $count]
        continue
      }
    }
    dict set rows $group [list $kind $count $name $view_value $flat_value $difference $verdict]
  }

  puts [dict get {max "Latest arrivals: setup and clock to output" min "Earliest arrivals: hold and earliest clock to output"} $side]
  puts [format "%-15s %-8s %5s  %-16s %9s %9s %9s  %s" group figure ports "worst port" "view ns" "flat ns" "diff ps" result]
  dict for {group row} $rows {
    lassign $row kind count name view_value flat_value difference verdict
    if {$verdict eq "skip"} {
      puts [format "%-15s %-8s %5s  %s" $group - - "not compared: set_max_delay -ignore_clock_latency"]
    } elseif {$kind eq "none"} {
      puts [format "%-15s %-8s %5d  %-16s %9s %9s %9s  %s" $group none $count $name - - - "no timed path on either side"]
    } else {
      puts [format "%-15s %-8s %5d  %-16s %9.3f %9.3f %9.1f  %s" $group $kind $count $name $view_value $flat_value \
        [expr {1000 * $difference}] $verdict]
    }
  }
}
foreach problem $problems {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  fail "$corner, mode $mode: [llength $problems] differences between the views and the layout"
}
puts "PASS $corner, mode $mode: abstract equal to the layout's outline and pins, timing view within tolerance at every compared port, latest and earliest"
