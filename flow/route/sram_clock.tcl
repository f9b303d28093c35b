# Memory clock branch
# The memories' inputs have a large internal clock delay, so their clock pins are clocked
# SRAM_CLOCK_ADVANCE ahead of the register leaves. The branch starts at the clock port and
# runs up the west side of the column: a root buffer at the column's south-west corner, one
# trunk buffer at the west mouth of each pin channel, and one leaf in the channel for the
# four clock pins of its facing pair. Delay cells between the port and the root take up
# whatever the branch is early by.

set block [ord::get_db_block]
set db [ord::get_db]
set leaf_master [$db findMaster sg13g2_buf_8]
set trunk_master [$db findMaster sg13g2_buf_16]
set delay_master [$db findMaster sg13g2_dlygate4sd1_1]

proc microns {dbu} {
  expr {$dbu / 1000.0}
}

# Creates a clock buffer at x y (um) on input_net and returns its output net, named name.
# The instance takes a suffix, since a net and an instance of one name make the node names of
# a parasitics file ambiguous.
proc add_clock_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::sram_clock_cells $inst
  return $output
}

# Pins by channel, one channel for each facing pair
set channels {}
set column_lx 1e9
set column_ly 1e9
foreach iterm $::sram_clock_pins {
  set inst [$iterm getInst]
  regexp {\\?\[(\d+)\\?\]} [$inst getName] -> lane
  dict lappend channels [expr {$lane / 2}] $iterm
  set box [$inst getBBox]
  set column_lx [expr {min($column_lx, [microns [$box xMin]])}]
  set column_ly [expr {min($column_ly, [microns [$box yMin]])}]
}

# Root at the south-west corner of the column, fed from the port
set ::sram_clock_cells {}
set port_net [[$block findBTerm clk_core] getNet]
set west_x [expr {$column_lx - 12.0}]
set root_net [add_clock_buffer $trunk_master sram_clock_root $west_x [expr {$column_ly - 12.0}] $port_net]

# Trunk at each channel mouth, leaf beside the pins
dict for {pair pins} $channels {
  set pin_x 0.0
  set channel_low -1e9
  set channel_high 1e9
  foreach iterm $pins {
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + [microns [$pin_box xMin]]}]
    set macro_box [[$iterm getInst] getBBox]
    set pin_y [microns [$pin_box yMin]]
    if {$pin_y > [microns [$macro_box yMin]] + 1.0} {
      set channel_low [expr {max($channel_low, [microns [$macro_box yMax]])}]
    } else {
      set channel_high [expr {min($channel_high, [microns [$macro_box yMin]])}]
    }
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  set channel_y [expr {($channel_low + $channel_high) / 2}]

  set trunk_net [add_clock_buffer $trunk_master sram_clock_trunk_$pair $west_x $channel_y $root_net]
  set leaf_net [add_clock_buffer $leaf_master sram_clock_leaf_$pair $pin_x $channel_y $trunk_net]
  foreach iterm $pins {
    $iterm connect $leaf_net
  }
  puts [format "Memory clock: channel %d at y %.1f um, %d pins at x %.1f um" $pair $channel_y [llength $pins] $pin_x]
}
global_connect

# Arrival at the memories against the mean of the register leaves, slow corner
proc clock_arrivals {} {
  estimate_parasitics -placement
  set register_sum 0.0
  set register_count 0
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
    incr register_count
  }
  set memory_sum 0.0
  foreach iterm $::sram_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set memory_sum [expr {$memory_sum + [get_property $pin arrival_max_rise]}]
  }
  list [expr {$register_sum / $register_count}] [expr {$memory_sum / [llength $::sram_clock_pins]}]
}

lassign [clock_arrivals] register_mean memory_mean
set early_by [expr {$register_mean - $memory_mean - $::env(SRAM_CLOCK_ADVANCE)}]
puts [format "Memory clock: registers %.3f ns, memories %.3f ns, %.3f ns more than the advance" \
  $register_mean $memory_mean $early_by]

# Delay cells ahead of the root while the branch is early by more than half a cell
set step 0.2
set delays 0
while {$early_by > $step / 2 && $delays < 8} {
  set root_input [[$block findInst sram_clock_root_buffer] findITerm A]
  set feed [$root_input getNet]
  $root_input disconnect
  set delay_net [add_clock_buffer $delay_master sram_clock_delay_$delays $west_x \
    [expr {$column_ly - 16.0 - 4.0 * $delays}] $feed]
  $root_input connect $delay_net
  incr delays

  set before $early_by
  lassign [clock_arrivals] register_mean memory_mean
  set early_by [expr {$register_mean - $memory_mean - $::env(SRAM_CLOCK_ADVANCE)}]
  set step [expr {$before - $early_by}]
  puts [format "Memory clock: %d delay cells, memories %.3f ns, %.3f ns more than the advance" \
    $delays $memory_mean $early_by]
}

foreach inst $::sram_clock_cells {
  $inst setDoNotTouch 1
}
