# Holds a placed design and the flow's settings to the floorplan and scan targets.
# Inputs come in CHECK_CONFIG (one or more files), CHECK_FLOORPLAN_DEF, CHECK_PLACED_DEF and CHECK_LEFS.
# Exits 1 on any failed check.

set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
set placed_def $::env(CHECK_PLACED_DEF)

# Settings from the flow configuration, a later file overriding an earlier one
set settings {}
foreach config_file $::env(CHECK_CONFIG) {
  set config [open $config_file]
  foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}

# Utilization at the floorplan: cells and macros over the core
read_def $floorplan_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * 1e-3 * [$core dy] * 1e-3}]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [[$inst getMaster] getArea] * 1e-6}]
}
set utilization [expr {$used / $core_area}]
set target [dict get $settings CORE_TARGET_UTILIZATION]
verdict [expr {abs($utilization - $target) <= 0.02}] \
  [format "utilization %.3f at the floorplan, target %.2f" $utilization $target]
set ratio [expr {double([$core dx]) / [$core dy]}]
set wanted_ratio [dict get $settings CORE_WIDTH_TO_HEIGHT]
verdict [expr {abs($ratio - $wanted_ratio) <= 0.01}] \
  [format "core %.1f x %.1f um, ratio %.3f, target %.2f west to east" \
    [expr {[$core dx] * 1e-3}] [expr {[$core dy] * 1e-3}] $ratio $wanted_ratio]

# The placed design
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]

# Memories: facing pairs, mirrored lower lane, channel and gap within bounds
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [dict get $settings SRAM_MASTER] &&
      [regexp {\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    lappend memories [list $lane $inst]
  }
}
set memories [lsort -integer -index 0 $memories]
verdict [expr {[llength $memories] > 0 && [llength $memories] % 2 == 0}] \
  "[llength $memories] memories, an even number"
for {set lane 0} {$lane + 1 < [llength $memories]} {incr lane 2} {
  set lower [lindex $memories $lane 1]
  set upper [lindex $memories [expr {$lane + 1}] 1]
  set channel [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) * 1e-3}]
  set grid_dbu [expr {round([dict get $settings SRAM_EDGE_GRID] * 1000)}]
  verdict [expr {[[$lower getBBox] yMax] % $grid_dbu == 0 && [[$upper getBBox] yMin] % $grid_dbu == 0}] \
    [format "channel of lanes %d and %d on the %s um gcell grid" $lane [expr {$lane + 1}] [dict get $settings SRAM_EDGE_GRID]]
  verdict [expr {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" &&
                 [[$lower getBBox] xMin] == [[$upper getBBox] xMin] &&
                 $channel >= [dict get $settings SRAM_CHANNEL_MIN] &&
                 $channel <= [dict get $settings SRAM_CHANNEL_MAX]}] \
    [format "lanes %d and %d face each other (%s, %s) across a %.1f um channel" \
      $lane [expr {$lane + 1}] [$lower getOrient] [$upper getOrient] $channel]
  if {$lane + 2 < [llength $memories]} {
    set next [lindex $memories [expr {$lane + 2}] 1]
    set gap [expr {([[$next getBBox] yMin] - [[$upper getBBox] yMax]) * 1e-3}]
    set least_gap [dict get $settings SRAM_PAIR_GAP]
    verdict [expr {$gap >= $least_gap - 0.01 && $gap < $least_gap + [dict get $settings SRAM_EDGE_GRID]}] \
      [format "pairs back to back %.1f um apart" $gap]
  }
}

# Halos: no row inside a memory's halo, and keep-outs between the pairs
set halo_x [expr {round([dict get $settings SRAM_SIDE_HALO] * 1000) - 1}]
set halo_y [expr {round([dict get $settings SRAM_CHANNEL_HALO] * 1000) - 1}]
set rows_in_halo 0
foreach entry $memories {
  set box [[lindex $entry 1] getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
      incr rows_in_halo
    }
  }
}
verdict [expr {$rows_in_halo == 0}] "no rows inside the memory halos ($rows_in_halo found)"
set blockages [llength [$block getBlockages]]
verdict [expr {$blockages >= [llength $memories] / 2 - 1}] "$blockages placement keep-outs"

# Pin sides
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[string match phy_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match xp_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin]}]
  }
  if {!$ok} {
    lappend wrong $name
  }
}
verdict [expr {![llength $wrong]}] "pin sides: phy_ west, xp_ east, others south ([llength $wrong] misplaced [lrange $wrong 0 4])"

# Routing layers: no signal layer or pin above Metal5
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
verdict [expr {[dict get $settings MAX_ROUTING_LAYER] in $signal_layers &&
               [dict get $settings MIN_ROUTING_LAYER] in $signal_layers}] \
  "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] "signal pins on Metal1 to Metal5 ($high_pins above)"

# Scan chains: walk each from scan_in through the scan data pins to scan_out
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

# Sinks of a net, seen through the buffers and inverter pairs that the repair steps inserted
proc sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set out [[$inst findITerm [expr {[string match *buf* $master] ? "X" : "Y"}]] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[sinks $out]
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

set chains 0
set lengths {}
set mixed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set first_net $net
  set clocks {}
  set length 0
  set ends_at {}
  while {$length < 100000} {
    set next ""
    set ports {}
    foreach sink [sinks $net] {
      lassign $sink kind item
      if {$kind eq "pin" && [[$item getMTerm] getName] eq "SCD"} {
        set next [$item getInst]
      } elseif {$kind eq "port" && $net ne $first_net} {
        lappend ports $item
      }
    }
    if {$next eq ""} {
      set ends_at $ports
      break
    }
    incr length
    dict set clocks [clock_source [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr chains
  if {[dict size $clocks] != 1} {
    incr mixed
  } else {
    dict lappend lengths [dict keys $clocks] $length
  }
  # The last flop may also be a functional output register, whose Q reaches its own port too
  verdict [expr {"scan_out\[$index\]" in $ends_at && [dict size $clocks] == 1}] \
    "chain $index: $length flops on [dict keys $clocks], ends at [join [lsort $ends_at] {, }]"
}
set expected [expr {[dict get $settings SCAN_CORE_CHAINS] + 1}]
verdict [expr {$chains == $expected}] "$chains scan chains, expected $expected"
verdict [expr {$mixed == 0}] "no chain mixes clock domains"
if {[dict exists $lengths clk_core]} {
  set core_lengths [dict get $lengths clk_core]
  verdict [expr {[llength $core_lengths] == [dict get $settings SCAN_CORE_CHAINS] &&
                 [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
    "[llength $core_lengths] clk_core chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
} else {
  verdict 0 "no clk_core chains"
}

# Scan enable buffer tree: no net of it above the library's fanout of 8
set widest 0
set tree_nets 0
set scan_enable [$block findBTerm scan_en]
set pending [expr {$scan_enable eq "NULL" ? {} : [list [$scan_enable getNet]]}]
while {[llength $pending]} {
  set pending [lassign $pending net]
  incr tree_nets
  set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  set widest [expr {max($widest, $loads)}]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
      lappend pending [[[$iterm getInst] findITerm [expr {[string match *buf* $master] ? "X" : "Y"}]] getNet]
    }
  }
}
verdict [expr {$tree_nets > 1 && $widest <= 8}] "scan_en buffer tree of $tree_nets nets, widest fanout $widest"

# Inputs at their pins: every cell that an input drives lies within INPUT_FIRST_CELL_REACH of the
# pin on the final layout, clocks and resets included. A configuration without the setting is not
# held to it.
if {[dict exists $settings INPUT_FIRST_CELL_REACH]} {
  set reach [dict get $settings INPUT_FIRST_CELL_REACH]
  if {![info exists ::env(CHECK_FINAL_DEF)]} {
    puts "Floorplan: inputs within $reach um of their pins are checked on the final layout (CHECK_FINAL_DEF)"
  } else {
    odb::dbChip_destroy [[ord::get_db] getChip]
    read_def $::env(CHECK_FINAL_DEF)
    set block [ord::get_db_block]
    set inputs 0
    set far {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      incr inputs
      set pin [$bterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set farthest 0
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set dx [expr {abs([$box xMin] + [$box xMax] - 2 * $pin_x) / 2.0}]
        set dy [expr {abs([$box yMin] + [$box yMax] - 2 * $pin_y) / 2.0}]
        set distance [expr {($dx + $dy) * 1e-3}]
        set farthest [expr {max($farthest, $distance)}]
      }
      if {$farthest > $reach} {
        lappend far [list [$bterm getName] $farthest]
      }
    }
    foreach entry [lsort -real -decreasing -index 1 $far] {
      puts [format "Floorplan: %s has a first cell %.1f um from its pin" {*}$entry]
    }
    verdict [expr {$inputs > 0 && [llength $far] == 0}] \
      "[llength $far] of $inputs inputs with a first cell over $reach um from the pin"
  }
}

puts "Floorplan check: $failures failed"
if {$failures} {
  exit 1
}
