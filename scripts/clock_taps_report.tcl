# clk_core arrivals by tap, gated against ungated leaves, and the latest leaf's path stage by stage
# Reads CLOCK_DEF at one corner (CLOCK_CORNER slow or fast) with the clock check's libraries and
# wire values. Arrivals are the midpoint of early and late, as in the clock check.

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach lib $::env([string toupper "CLOCK_${corner}_LIBS"]) {
  read_liberty -corner $corner $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source [file join [file dirname [info script]] .. flow parasitics.tcl]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  parasitics::extract [file rootname $::env(CLOCK_SPEF)]
} else {
  estimate_parasitics -placement
}

proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Stages from a leaf pin back to the port: {cell master input output} from the port down
proc stages {iterm} {
  set result {}
  set net [$iterm getNet]
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set input [clock_input $inst]
    set result [linsert $result 0 [list [$inst getName] [[$inst getMaster] getName] $input $driver]]
    set net [$input getNet]
  }
  return $result
}

# Leaves by tap
set block [ord::get_db_block]
set taps {}
set leaf_count 0
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set path [stages $iterm]
  set tap ""
  set gated 0
  foreach stage $path {
    lassign $stage name master
    if {[regexp {^clock_tap_(\d+)_buffer$} $name -> number]} {
      set tap $number
    } elseif {[regexp {^clock_gate_tap_(\d+)_buffer$} $name -> number]} {
      set tap g$number
    }
    if {[string match sg13g2_*lgcp* $master]} {
      set gated 1
    }
  }
  if {$tap eq ""} {
    set tap none
  }
  set value [arrival [iterm_name $iterm]]
  dict lappend taps $tap [list $value $gated [iterm_name $iterm] [llength $path]]
  incr leaf_count
}

puts [format "Clock taps %s: %d register leaves" $corner $leaf_count]
puts [format "%-5s %6s %8s %8s %8s %8s %8s %8s %6s" tap sinks tap_in ungated_lo ungated_hi gated_lo gated_hi spread stages]
set all_low 1e9
set all_high -1e9
foreach tap [lsort -dictionary [dict keys $taps]] {
  set leaves [dict get $taps $tap]
  set ungated [lmap leaf $leaves {expr {[lindex $leaf 1] ? [continue] : [lindex $leaf 0]}}]
  set gated [lmap leaf $leaves {expr {[lindex $leaf 1] ? [lindex $leaf 0] : [continue]}}]
  set values [lmap leaf $leaves {lindex $leaf 0}]
  set depths [lsort -integer -unique [lmap leaf $leaves {lindex $leaf 3}]]
  if {$tap eq "none"} {
    set tap_in -
  } elseif {[string match g* $tap]} {
    set tap_in [format %.3f [arrival clock_gate_tap_[string range $tap 1 end]_buffer/A]]
  } else {
    set tap_in [format %.3f [arrival clock_tap_${tap}_buffer/A]]
  }
  set range {}
  foreach group [list $ungated $gated] {
    if {[llength $group]} {
      lappend range [format %.3f [tcl::mathfunc::min {*}$group]] [format %.3f [tcl::mathfunc::max {*}$group]]
    } else {
      lappend range - -
    }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set all_low [expr {min($all_low, $low)}]
  set all_high [expr {max($all_high, $high)}]
  puts [format "%-5s %6d %8s %8s %8s %8s %8s %8.3f %6s" $tap [llength $leaves] $tap_in {*}$range \
    [expr {$high - $low}] [join [list [lindex $depths 0] [lindex $depths end]] -]]
}
puts [format "Clock taps %s: all leaves %.3f to %.3f ns, skew %.3f ns" $corner $all_low $all_high [expr {$all_high - $all_low}]]

# Memory clock pins against the mean register leaf
set memory {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend memory [arrival [get_full_name $pin]]
  }
}
set register_mean 0.0
set register_count 0
dict for {tap leaves} $taps {
  foreach leaf $leaves {
    set register_mean [expr {$register_mean + [lindex $leaf 0]}]
    incr register_count
  }
}
set register_mean [expr {$register_mean / $register_count}]
if {[llength $memory]} {
  set memory_mean 0.0
  foreach value $memory {
    set memory_mean [expr {$memory_mean + $value / [llength $memory]}]
  }
  puts [format "Memories %s: %d clock pins at %.3f to %.3f ns (mean %.3f), registers' mean %.3f ns, advance %.3f ns" \
    $corner [llength $memory] [tcl::mathfunc::min {*}$memory] [tcl::mathfunc::max {*}$memory] $memory_mean \
    $register_mean [expr {$register_mean - $memory_mean}]]
} else {
  puts "Memories $corner: no memory clock pin found"
}

# Latest leaf, stage by stage
set latest ""
set latest_value -1e9
dict for {tap leaves} $taps {
  foreach leaf $leaves {
    if {[lindex $leaf 0] > $latest_value} {
      set latest_value [lindex $leaf 0]
      set latest [lindex $leaf 2]
    }
  }
}
puts "Latest leaf $corner: $latest"
puts [format "%-52s %-22s %8s %8s %8s %8s" cell master in out delay wire_um]
lassign [split $latest /] leaf_inst leaf_pin
set leaf_iterm [[$block findInst $leaf_inst] findITerm $leaf_pin]
set previous_out ""
foreach stage [stages $leaf_iterm] {
  lassign $stage name master input output
  set in [arrival [iterm_name $input]]
  set out [arrival [iterm_name $output]]
  lassign [$input getAvgXY] - x0 y0
  if {$previous_out ne ""} {
    lassign [$previous_out getAvgXY] - x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
  } else {
    set distance 0
  }
  puts [format "%-52s %-22s %8.3f %8.3f %8.3f %8.1f" $name $master $in $out [expr {$out - $in}] $distance]
  set previous_out $output
}
lassign [$previous_out getAvgXY] - x1 y1
lassign [$leaf_iterm getAvgXY] - x0 y0
puts [format "%-52s %-22s %8.3f %8s %8s %8.1f" $leaf_inst leaf $latest_value - - [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]]
