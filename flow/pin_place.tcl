# Pins: lane i's PHY pins on the west edge and its crosspoint pins on the east edge, both
# facing memory row i; ring, scan, clocks and resets on the south edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / 1000.0}]
set die_ly [expr {[$die yMin] / 1000.0}]
set die_ux [expr {[$die xMax] / 1000.0}]
set die_uy [expr {[$die yMax] / 1000.0}]

# Memory rows by lane
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) && [regexp {\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    set box [$inst getBBox]
    dict set rows $lane [list [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
}
set lanes [dict size $rows]

# Ports by edge and lane
set bus_width {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
    dict incr bus_width $base
  }
}
set west {}
set east {}
set south {}
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {[$block findBTerm $bterm] ne "NULL" && [[[$block findBTerm $bterm] getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set lane -1
  if {[regexp {^(\w+)\[(\d+)\]$} $bterm -> base bit]} {
    set lane [expr {$bit / ([dict get $bus_width $base] / $lanes)}]
  }
  if {[string match phy_* $bterm]} {
    dict lappend west $lane $bterm
  } elseif {[string match xp_* $bterm] && $lane >= 0} {
    dict lappend east $lane $bterm
  } elseif {[string match xp_* $bterm]} {
    dict lappend east middle $bterm
  } else {
    lappend south $bterm
  }
}

# Spreads names evenly between two points along one edge
proc place_along {names layer x0 y0 x1 y1} {
  set count [llength $names]
  set index 0
  foreach name $names {
    set share [expr {$count == 1 ? 0.5 : double($index) / ($count - 1)}]
    set x [expr {$x0 + $share * ($x1 - $x0)}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# West and east, each lane over its memory's height
set inset 8.0
dict for {lane span} $rows {
  lassign $span y_low y_high
  place_along [dict get $west $lane] Metal3 $die_lx [expr {$y_low + $inset}] $die_lx [expr {$y_high - $inset}]
  place_along [dict get $east $lane] Metal3 $die_ux [expr {$y_low + $inset}] $die_ux [expr {$y_high - $inset}]
}

# The group hold input sits mid-height, between the two quads
if {[dict exists $east middle]} {
  set y_mid [expr {([lindex [dict get $rows [expr {$lanes / 2 - 1}]] 1] + [lindex [dict get $rows [expr {$lanes / 2}]] 0]) / 2}]
  place_along [dict get $east middle] Metal3 $die_ux $y_mid $die_ux $y_mid
}

# South: scan to the west, clocks and resets under the column, the ring to the east
set scan [lsearch -all -inline -regexp $south {^(scan_|test_mode)}]
set ring [lsearch -all -inline -glob $south ring_*]
set central [lsearch -all -inline -regexp $south {^(clk_|rst_)}]
set rest [lmap name $south {expr {$name in [concat $scan $ring $central] ? [continue] : $name}}]
set width [expr {$die_ux - $die_lx}]
place_along [concat $scan $rest] Metal2 [expr {$die_lx + 0.10 * $width}] $die_ly [expr {$die_lx + 0.35 * $width}] $die_ly
place_along $central Metal2 [expr {$die_lx + 0.47 * $width}] $die_ly [expr {$die_lx + 0.53 * $width}] $die_ly
place_along $ring Metal2 [expr {$die_lx + 0.75 * $width}] $die_ly [expr {$die_lx + 0.90 * $width}] $die_ly

puts "Pins: [llength [concat {*}[dict values $west]]] west, [llength [concat {*}[dict values $east]]] east, [llength $south] south"
