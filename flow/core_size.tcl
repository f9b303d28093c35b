# Core outline from the netlist: cells with their scan twins, plus macros, at the target utilization

set block [ord::get_db_block]
set db [ord::get_db]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sg13g2_d(fr)} [$master getName] {sg13g2_sd\1}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea] * 1e-6}]
  } elseif {$twin ne "NULL" && [$twin getName] ne [$master getName]} {
    set cell_area [expr {$cell_area + [$twin getArea] * 1e-6}]
  } else {
    set cell_area [expr {$cell_area + [$master getArea] * 1e-6}]
  }
}

# Outline at the target ratio, long side west to east
set utilization $::env(CORE_TARGET_UTILIZATION)
set ratio $::env(CORE_WIDTH_TO_HEIGHT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]
set core_height [expr {round(sqrt($core_area / $ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $ratio / $site_width) * $site_width}]

# The outline of the RTL freeze, when given, stands in for the computed one
if {[info exists ::env(CORE_FROZEN_SIZE)] && [llength $::env(CORE_FROZEN_SIZE)] == 2} {
  lassign $::env(CORE_FROZEN_SIZE) core_width core_height
  set core_width [expr {round($core_width / $site_width) * $site_width}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
}

# Margin rounded to whole rows and sites, so the rows line up with the die
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "Core sizing: cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]
puts [format "Core sizing: core %.2f x %.2f um (%.3f mm2), utilization %.3f" \
  $core_width $core_height [expr {$core_width * $core_height * 1e-6}] \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
