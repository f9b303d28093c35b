# Scan chains stitched by location after global placement
# clk_core flops form SCAN_CORE_CHAINS chains in horizontal bands from south to north, each
# band walked west to east; clk_ring flops form chain SCAN_RING_CHAIN. A chain never ends on
# the first stage of a synchronizer.

set block [ord::get_db_block]
set db [ord::get_db]

# Clock source port of a net, through buffers, inverters and clock gates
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
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
        break
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

proc output_net {flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [$flop getBlock] "[$flop getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# Scan flops by domain, with the first stages of synchronizers marked
set domains {}
set first_stage {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend domains $clock $inst
}
foreach inst [concat {*}[dict values $domains]] {
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  foreach iterm [$data getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set driver_clock [$driver findITerm CLK]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]] ||
        ($driver_clock ne "NULL" && [$driver_clock getNet] ne "NULL" &&
         [clock_source [$driver_clock getNet]] ne $clock)} {
      dict set first_stage $inst 1
    }
  }
}
foreach clock [dict keys $domains] {
  if {$clock ni {clk_core clk_ring}} {
    error "scan stitching: [llength [dict get $domains $clock]] flops are clocked from '$clock'"
  }
}

# Orders flops in bands of equal count, serpentine west to east
proc band_order {flops bands} {
  set placed [lmap flop $flops {
    lassign [$flop getLocation] x y
    list $flop $x $y
  }]
  set placed [lsort -integer -index 2 $placed]
  set count [llength $placed]
  set chains {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set members [lsort -integer -index 1 [lrange $placed $first $last]]
    lappend chains [lmap entry $members {lindex $entry 0}]
  }
  return $chains
}

# Moves a synchronizer's first stage off the end of its chain
proc safe_end {chain first_stage} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stage [lindex $chain $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan stitching: a chain holds only synchronizer first stages"
  }
  set flop [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $flop]]
}

set chains [band_order [dict get $domains clk_core] $::env(SCAN_CORE_CHAINS)]
if {[dict exists $domains clk_ring]} {
  lappend chains [lindex [band_order [dict get $domains clk_ring] 1] 0]
}
if {[llength $chains] != $::env(SCAN_RING_CHAIN) + 1} {
  error "scan stitching: [llength $chains] chains, expected [expr {$::env(SCAN_RING_CHAIN) + 1}]"
}

# Stitch: scan_in to the first flop, each Q to the next scan data pin, the last Q to scan_out
set buffer_master [$db findMaster sg13g2_buf_1]
set index 0
foreach chain $chains {
  set chain [safe_end $chain $first_stage]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  set previous [$scan_in getNet]
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop]
  }

  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[llength [lsearch -all -inline -not [lmap pin [$tie getITerms] {$pin getNet}] NULL]] <= 2} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set last [lindex $chain end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $scan_out
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts "Scan chain $index: [llength $chain] flops, [clock_source [[$last findITerm CLK] getNet]]"
  incr index
}

# Scan enable buffer tree
# The resizer leaves a net alone while case analysis holds it constant, so the tree for
# every scan enable pin is built here with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
