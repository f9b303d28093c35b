# clk_core skew and insertion delay at the register leaves, slow and fast corners, against limits

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(CLOCK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CLOCK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Extracted wires once routed, placement estimates before, with the flow's wire and via values
source [file join [file dirname [info script]] .. flow parasitics.tcl]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  parasitics::extract [file rootname $::env(CLOCK_SPEF)]
} else {
  estimate_parasitics -placement
}

# Register leaves: rising-edge flops, no memories and no clock gates
set leaves {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend leaves $pin
  }
}
if {![llength $leaves]} {
  puts "FAIL no register leaves found on clk_core"
  exit 1
}

# Memory clock pins, reported beside the leaves and not judged
set memory_pins {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend memory_pins $pin
  }
}

# Arrival of the rising clock edge at each leaf, one corner at a time. The figures are the
# midpoint of early and late arrival, so the 5% derates of the constraints, which are analysis
# margins, do not count as skew or insertion delay. The late arrival is printed beside them.
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set failures 0
foreach corner {slow fast} {
  set earliest 1e9
  set latest -1e9
  set latest_late -1e9
  set latest_pin ""
  set earliest_pin ""
  set total 0.0
  set count 0
  foreach pin $leaves {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    set latest_late [expr {max($latest_late, $late)}]
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count < [llength $leaves]} {
    puts "FAIL $corner: [expr {[llength $leaves] - $count}] of [llength $leaves] leaves have no clk_core arrival"
    incr failures
    continue
  }
  set skew [expr {$latest - $earliest}]
  puts [format "Clock clk_core %s: %d leaves, insertion %.3f to %.3f ns (mean %.3f, latest late %.3f), skew %.3f ns" \
    $corner $count $earliest $latest [expr {$total / $count}] $latest_late $skew]
  puts "Clock clk_core $corner: latest $latest_pin, earliest $earliest_pin"

  set memory_earliest 1e9
  set memory_latest -1e9
  foreach pin $memory_pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set arrival [expr {($early + $late) / 2}]
      set memory_earliest [expr {min($memory_earliest, $arrival)}]
      set memory_latest [expr {max($memory_latest, $arrival)}]
    }
  }
  if {$memory_latest >= $memory_earliest} {
    puts [format "Clock clk_core %s: %d memory clock pins at %.3f to %.3f ns, %.3f ns ahead of the mean leaf" \
      $corner [llength $memory_pins] $memory_earliest $memory_latest \
      [expr {$total / $count - ($memory_earliest + $memory_latest) / 2}]]
  }

  if {$latest > $insertion_limit} {
    puts [format "FAIL %s insertion delay %.3f ns over %.3f ns" $corner $latest $insertion_limit]
    incr failures
  }
  if {$corner eq "slow" && $skew > $skew_limit} {
    puts [format "FAIL %s skew %.3f ns over %.3f ns" $corner $skew $skew_limit]
    incr failures
  }
}

if {$failures} {
  exit 1
}
puts [format "PASS clk_core skew within %.3f ns at slow, insertion within %.3f ns" $skew_limit $insertion_limit]
