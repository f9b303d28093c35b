# Pins, then rows beside the clock and reset pins
source $::env(FLOW_DIR)pin_place.tcl

# The clock and reset pins sit under the column's south end, which is closed to cells, so their
# first cells used to stand 300 um or more away. A notch of COLUMN_NOTCH_HEIGHT over the pins,
# COLUMN_NOTCH_MARGIN wider than them on each side, is made a soft blockage: global placement
# still keeps logic out, and the clock roots and reset buffers are placed in it at their pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pin_lx 1e12
set pin_ux -1e12
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk|rst)_} [$bterm getName]]} {
    set pin_lx [expr {min($pin_lx, [[$bterm getBBox] xMin])}]
    set pin_ux [expr {max($pin_ux, [[$bterm getBBox] xMax])}]
  }
}
set margin [ord::microns_to_dbu $::env(COLUMN_NOTCH_MARGIN)]
set notch_lx [expr {$pin_lx - $margin}]
set notch_ux [expr {$pin_ux + $margin}]
set notch_uy [expr {[$core yMin] + [ord::microns_to_dbu $::env(COLUMN_NOTCH_HEIGHT)]}]

set south_end ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMin] == [$core yMin] && [$box xMin] < $notch_lx && [$box xMax] > $notch_ux} {
    set south_end $blockage
  }
}
if {$south_end eq ""} {
  error "column notch: no closed area under the column's south end around the clock and reset pins"
}
set box [$south_end getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
odb::dbBlockage_destroy $south_end
odb::dbBlockage_create $block $lx $ly $notch_lx $uy
odb::dbBlockage_create $block $notch_ux $ly $ux $uy
odb::dbBlockage_create $block $notch_lx $notch_uy $notch_ux $uy
set notch [odb::dbBlockage_create $block $notch_lx $ly $notch_ux $notch_uy]
$notch setSoft
puts [format "Column notch: %.1f to %.1f um, up to %.1f um" [ord::dbu_to_microns $notch_lx] \
  [ord::dbu_to_microns $notch_ux] [ord::dbu_to_microns $notch_uy]]

# Soft blockages over the pin channels
# The memories' pin nets need the channels' horizontal tracks. With logic placed in them, the
# channel of lanes 0 and 1 ended over capacity at global route, so global placement keeps the
# channels free, and the detailed placer and the repairs may still use them.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams [list [[$inst getBBox] yMin] $inst]
  }
}
set srams [lsort -integer -index 0 $srams]
for {set lower 0} {$lower + 1 < [llength $srams]} {incr lower 2} {
  set bottom [[lindex $srams $lower 1] getBBox]
  set top [[lindex $srams [expr {$lower + 1}] 1] getBBox]
  set channel [odb::dbBlockage_create $block [$bottom xMin] [$bottom yMax] [$bottom xMax] [$top yMin]]
  $channel setSoft
  puts [format "Pin channel: %.1f to %.1f um kept free at global placement" [ord::dbu_to_microns [$bottom yMax]] \
    [ord::dbu_to_microns [$top yMin]]]
}
