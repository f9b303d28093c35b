# Scan flop replacement, ahead of the power grid
# Each flop becomes its scan twin under the same name. The scan data pins stay open until
# the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sg13g2_d(fr)} [$master getName] {sg13g2_sd\1}]]
  if {$twin eq "NULL" || [$twin getName] eq [$master getName]} {
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
  incr replaced
}

puts "Scan replacement: $replaced flops"
if {$replaced == 0} {
  error "scan replacement found no flops"
}
