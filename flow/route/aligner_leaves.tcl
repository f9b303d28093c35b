# Spare sinks beside each group aligner's release state
# Revision B adds flops to the release logic and must hang them on leaves of the frozen tree.
# The ungated leaves that clock a group_aligner's release_group registers, or whose buffers stand
# within ALIGNER_LEAF_REACH of them, must keep at least ALIGNER_SPARE_SINKS free places under the
# fanout limit. Where they don't, the fullest leaf
# is split in two by a copy of its buffer on the same parent, so both halves keep the depth
# and nearly the delay of the original.

set block [ord::get_db_block]
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set wanted $::env(ALIGNER_SPARE_SINKS)

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A leaf is ungated when no clock gate lies between it and the port
proc ungated {net} {
  while {[set driver [net_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

# Release state registers by aligner
set aligners {}
foreach inst [$block getInsts] {
  if {[regexp {^u_quad\\?\[(\d+)\\?\]\.u_aligner\..*u_group\.} [$inst getName] -> quad]
      && [$inst findITerm CLK] ne "NULL"} {
    dict lappend aligners $quad $inst
  }
}
if {![dict size $aligners]} {
  error "aligner leaves: no release_group registers found"
}

# Ungated leaf nets whose buffer stands within NEAR um of a box
proc leaves_near {box near} {
  lassign $box lx ly ux uy
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $lx - $near || $x > $ux + $near || $y < $ly - $near || $y > $uy + $near} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        incr flops
      }
    }
    if {$flops && [ungated $net]} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

dict for {quad registers} $aligners {
  set xs [lmap inst $registers {lindex [$inst getLocation] 0}]
  set ys [lmap inst $registers {lindex [$inst getLocation] 1}]
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set splits 0
  while 1 {
    set leaves [leaves_near $box [ord::microns_to_dbu $::env(ALIGNER_LEAF_REACH)]]
    foreach inst $registers {
      set net [[$inst findITerm CLK] getNet]
      if {[ungated $net]} {
        dict set leaves [$net getName] $net
      }
    }
    set spare 0
    dict for {name net} $leaves {
      incr spare [expr {$fanout_limit - [sink_count $net]}]
    }
    if {$spare >= $wanted || $splits >= 8} {
      break
    }

    # Fullest leaf whose parent has room for one more buffer
    set chosen ""
    set most 1
    dict for {name net} $leaves {
      set buffer [[net_driver $net] getInst]
      set parent [[$buffer findITerm A] getNet]
      if {[sink_count $net] > $most && [sink_count $parent] < $fanout_limit} {
        set chosen $net
        set most [sink_count $net]
      }
    }
    if {$chosen eq ""} {
      break
    }

    # Upper half of the sinks by x moves to the copy
    set buffer [[net_driver $chosen] getInst]
    set sinks [lsort -integer -index 1 [lmap iterm [lsearch -all -inline -not [$chosen getITerms] [net_driver $chosen]] {
      list $iterm [lindex [[$iterm getInst] getLocation] 0] [lindex [[$iterm getInst] getLocation] 1]
    }]]
    set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set name "aligner_${quad}_leaf_$splits"
    set copy [odb::dbInst_create $block [$buffer getMaster] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm X] connect $output
    set x 0
    set y 0
    foreach entry $moved {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $output
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    incr splits
  }
  puts "Aligner leaves: quad $quad, [llength $registers] release registers, [dict size $leaves] ungated leaves\
    at or near them, $spare spare sinks, $splits leaves split"
  if {$spare < $wanted} {
    error "aligner leaves: quad $quad keeps only $spare spare sinks, $wanted needed"
  }
}
global_connect
