# Input buffers beside their pins
# An input whose only cell stands farther than the reach (in database units) from its pin gets a new
# buffer beside the pin, held against later repairs. Antenna diodes on the input's net do not count
# as cells. Returns the buffers kept.
namespace eval input_buffers {}

proc input_buffers::restore {reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set restored {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [string match clk_* [$bterm getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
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
  }
  return $restored
}
