# Clock trunk of clk_core, from the placed registers
# Runs after global placement and scan stitching. Gates with more registers than two leaf
# drivers can serve are copied by location, and each gate gets its leaf drivers. The clock pins
# of ungated registers and gates are then split into tap regions of equal count, CLOCK_TAP_ROWS
# by CLOCK_TAP_COLUMNS on each side of the memory column, and a balanced trunk of fixed buf_16
# cells runs from a root at the pin to one tap buffer in each region. The tree builder later
# builds one tree under each tap.

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster sg13g2_buf_16]
set leaf_master [$db findMaster sg13g2_buf_8]
set leaf_sinks $::env(CLOCK_LEAF_SINKS)

proc microns {dbu} {
  expr {$dbu / 1000.0}
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [microns $x] [microns $y]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Nearest legal site to x y (um) in a row that holds the whole cell
proc place_near {inst x y status} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set want_x [ord::microns_to_dbu $x]
  set want_y [ord::microns_to_dbu $y]
  set best ""
  set best_cost 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_x [expr {min(max($want_x, [$box xMin]), [$box xMax] - $width)}]
    set row_x [expr {[$box xMin] + round(double($row_x - [$box xMin]) / $site_width) * $site_width}]
    if {$row_x + $width > [$box xMax]} {
      continue
    }
    set cost [expr {abs($row_x - $want_x) + abs([$box yMin] - $want_y)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $row_x [$box yMin] [$row getOrient]]
    }
  }
  lassign $best row_x row_y orient
  $inst setOrient $orient
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus $status
}

# New buffer named NAME_buffer driving a new clock net NAME, fed from input_net
proc add_buffer {master name input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  lappend ::clock_trunk_cells $inst
  return $inst
}

proc span {iterms} {
  set xs [lmap iterm $iterms {lindex [iterm_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_xy $iterm] 1}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves iterms by location across the longer side, the first half holding share of them
proc halve {iterms share} {
  lassign [span $iterms] dx dy
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [iterm_xy $iterm] $axis] $iterm}]
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set cut [expr {max(1, round(double([llength $sorted]) * $share))}]
  list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]
}

# Splits iterms into count groups of near-equal size by location, cutting the longer side first
proc split_by_location {iterms count} {
  if {$count <= 1 || [llength $iterms] <= 1} {
    return [list $iterms]
  }
  set low_count [expr {$count / 2}]
  lassign [halve $iterms [expr {double($low_count) / $count}]] low high
  concat [split_by_location $low $low_count] [split_by_location $high [expr {$count - $low_count}]]
}

# Splits iterms into groups of at most size, each spanning at most limit um in half perimeter
proc split_by_span {iterms size limit} {
  lassign [span $iterms] dx dy
  if {[llength $iterms] <= 1 || ([llength $iterms] <= $size && $dx + $dy <= $limit)} {
    return [list $iterms]
  }
  lassign [halve $iterms 0.5] low high
  concat [split_by_span $low $size $limit] [split_by_span $high $size $limit]
}

# Splits iterms into count bands of equal size along one axis (0 x, 1 y)
proc bands {iterms count axis} {
  set keyed [lmap iterm $iterms {list [lindex [iterm_xy $iterm] $axis] $iterm}]
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {round(double([llength $sorted]) * $band / $count)}]
    set last [expr {round(double([llength $sorted]) * ($band + 1) / $count) - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

set ::clock_trunk_cells {}
set port_net [[$block findBTerm clk_core] getNet]

# Gate copies and leaf drivers
# Each gate drives at most two leaf drivers of CLOCK_LEAF_SINKS registers. A gate with more
# registers is copied, its copies sharing the enable and test enable, one for each group of
# registers by location, and a gate's registers spread over more than CLOCK_GATE_SPAN (half
# perimeter) are split the same way. The copies and leaf drivers join no tree of the builder.
set gates {}
foreach iterm [$port_net getITerms] {
  if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}
set gate_copies 0
set leaf_count 0
set ::clock_gates {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [split_by_span $registers [expr {2 * $leaf_sinks}] $::env(CLOCK_GATE_SPAN)]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set copy_net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $copy_net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      incr gate_copies
    }
    place_near $copy {*}[centroid $group] PLACED

    set leaf_groups [split_by_location $group [expr {([llength $group] + $leaf_sinks - 1) / $leaf_sinks}]]
    set leaf_index 0
    foreach leaf_group $leaf_groups {
      set leaf [add_buffer $leaf_master "[$copy getName]_leaf$leaf_index" $copy_net]
      set leaf_net [[$leaf findITerm X] getNet]
      foreach iterm $leaf_group {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      place_near $leaf {*}[centroid $leaf_group] PLACED
      incr leaf_index
      incr leaf_count
    }
    lappend ::clock_gates $copy
    incr index
  }
}
puts "Clock trunk: [llength $gates] gates, $gate_copies copies, $leaf_count gated leaf drivers"

# Column and sinks: ungated register clock pins and the gates' clock pins, by side
set column_lx 1e9
set column_ux -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    set column_lx [expr {min($column_lx, [microns [[$inst getBBox] xMin]])}]
    set column_ux [expr {max($column_ux, [microns [[$inst getBBox] xMax]])}]
  }
}
set column_x [expr {($column_lx + $column_ux) / 2}]
set registers {west {} east {}}
set gate_pins {west {} east {}}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
    continue
  }
  set side [expr {[lindex [iterm_xy $iterm] 0] < $column_x ? "west" : "east"}]
  if {$inst in $::clock_gates} {
    dict lappend gate_pins $side $iterm
  } else {
    dict lappend registers $side $iterm
  }
}

proc middle {points} {
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    set sink [$iterm getInst]
    set held [$sink isDoNotTouch]
    $sink setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $sink setDoNotTouch $held
  }
}

# Roots at the pin, bands, taps and gate taps
# Each side has a root at the pin. Its registers are cut into bands south to north and each band
# into regions west to east, all of equal count, as CLOCK_TAPS_WEST and CLOCK_TAPS_EAST give them
# (bands, regions a band). A band buffer drives the band's taps, one a region. The side's gates
# are grouped by location, up to CLOCK_LEAF_SINKS a group, and each group's gate tap hangs on the
# nearest band with a free place. A gated register thus sits behind a gate tap, the gate and a
# leaf driver, one buffer level fewer than an ungated register behind a tap and the two levels of
# the tap's tree. Taps and gate taps stand at the mean of their sinks, bands at the middle of
# what they drive.
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set tap_index 0
set gate_tap_index 0
set ::clock_taps {}
foreach side {west east} grid [list $::env(CLOCK_TAPS_WEST) $::env(CLOCK_TAPS_EAST)] {
  lassign $grid bands_count columns
  set root [add_buffer $trunk_master clock_root_$side $port_net]
  set offset [expr {[microns [$trunk_master getWidth]] + 2.0}]
  place_near $root [expr {$pin_x + ($side eq "west" ? -$offset : 2.0)}] $pin_y FIRM
  set root_net [[$root findITerm X] getNet]

  set band_list {}
  set band_index 0
  foreach band [bands [dict get $registers $side] $bands_count 1] {
    set band_buffer [add_buffer $trunk_master clock_band_${side}_$band_index $root_net]
    set band_net [[$band_buffer findITerm X] getNet]
    set points {}
    foreach region [bands $band $columns 0] {
      set tap [add_buffer $trunk_master clock_tap_$tap_index $band_net]
      move_sinks $region [[$tap findITerm X] getNet]
      lassign [centroid $region] x y
      place_near $tap $x $y FIRM
      lappend points $x $y
      lappend ::clock_taps [list tap $tap_index [llength $region] $x $y]
      incr tap_index
    }
    lappend band_list [dict create buffer $band_buffer net $band_net points $points loads $columns \
      y [lindex [centroid $band] 1]]
    incr band_index
  }

  set side_gates [dict get $gate_pins $side]
  set groups [split_by_location $side_gates [expr {([llength $side_gates] + $leaf_sinks - 1) / $leaf_sinks}]]
  set keyed [lmap group $groups {list [lindex [centroid $group] 1] $group}]
  foreach pair [lsort -real -index 0 $keyed] {
    lassign $pair group_y group
    set nearest [lsort -real -index 0 [lmap band $band_list {list [expr {abs([dict get $band y] - $group_y)}] $band}]]
    set chosen -1
    foreach candidate $nearest {
      set band [lindex $candidate 1]
      if {[dict get $band loads] < $leaf_sinks} {
        set chosen [lsearch -exact $band_list $band]
        break
      }
    }
    if {$chosen < 0} {
      error "clock trunk: no band of the $side side has room for another gate tap"
    }
    set band [lindex $band_list $chosen]
    set gate_tap [add_buffer $trunk_master clock_gate_tap_$gate_tap_index [dict get $band net]]
    move_sinks $group [[$gate_tap findITerm X] getNet]
    lassign [centroid $group] x y
    place_near $gate_tap $x $y FIRM
    dict lappend band points $x $y
    dict incr band loads
    lset band_list $chosen $band
    lappend ::clock_taps [list gate_tap $gate_tap_index [llength $group] $x $y]
    incr gate_tap_index
  }
  foreach band $band_list {
    place_near [dict get $band buffer] {*}[middle [dict get $band points]] FIRM
  }
}
set left [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] && ![string match clock_root_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
if {[llength $left]} {
  error "clock trunk: [llength $left] sinks left on the port, such as [iterm_name [lindex $left 0]]"
}

# Ring clock root at its pin
set ring_bterm [$block findBTerm clk_ring]
set ring_port_net [$ring_bterm getNet]
set ring_sinks [lmap iterm [$ring_port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set ring_root [add_buffer $trunk_master clock_ring $ring_port_net]
set ring_net [[$ring_root findITerm X] getNet]
foreach iterm $ring_sinks {
  $iterm disconnect
  $iterm connect $ring_net
}
set ring_box [$ring_bterm getBBox]
place_near $ring_root [microns [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]] \
  [microns [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]] FIRM

# Trunk nets at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets {}
foreach inst $::clock_trunk_cells {
  set net [[$inst findITerm X] getNet]
  if {[regexp {^clock_(root|band)_} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setDoNotTouch 1
    lappend trunk_nets [$net getName]
  }
  $inst setDoNotTouch 1
}
foreach gate $::clock_gates {
  $gate setDoNotTouch 1
}
puts "Clock trunk: [llength $trunk_nets] trunk nets at double width and spacing"

foreach tap $::clock_taps {
  puts [format "Clock trunk: %-8s %2d, %4d sinks at %7.1f %7.1f um" {*}$tap]
}
