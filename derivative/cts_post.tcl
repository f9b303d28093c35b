# The base's steps after the tree, then the memory branch's first cell beside the pin
source $::env(FLOW_DIR)route/cts_post.tcl

# The memory branch is fed from the port, and its first cell stood at the column's south-west
# corner, about 460 um from the pin, so the pin's driver saw that wire. Every cell on the port's
# net is moved beside the pin, into the notch, and held there.
set block [ord::get_db_block]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMax]
set moved {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_root_* [$inst getName]]} {
    continue
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst setLocation $pin_x [expr {$pin_y + [ord::microns_to_dbu 8]}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch $held
  lappend moved [$inst getName]
}
detailed_placement
check_placement -verbose
foreach name $moved {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "Memory clock: %s moved to %.1f %.1f um, beside the pin" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
