# Worst setup paths of each group aligner's release loop at the slow corner: from the aligner's
# flags and its lanes' line start tables, through the decision, to the aligner's state and its
# lanes' SRAM read ports, on the flow's extraction of the final DEF
foreach lef $::env(LOOP_LEFS) {
  read_lef $lef
}
define_corners slow
foreach lib $::env(LOOP_LIBS) {
  read_liberty -corner slow $lib
}
read_def $::env(LOOP_DEF)
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
source [file join [file dirname [info script]] .. flow parasitics.tcl]
parasitics::extract [file rootname $::env(LOOP_SPEF)]

# Aligners by index: a quad serves lanes 4q to 4q+3, the last pair's aligner lanes 4q and 4q+1
set aligners {}
foreach cell [all_registers -cells] {
  if {[regexp {^u_quad\[(\d+)\]\.u_aligner\.} [get_full_name $cell] -> quad]} {
    dict lappend aligners $quad $cell
  }
}
if {![dict size $aligners]} {
  puts "FAIL no aligner registers found"
  exit 1
}

set failures 0
foreach quad [lsort -integer [dict keys $aligners]] {
  set starts [dict get $aligners $quad]
  set read_ports {}
  foreach lane [list [expr {4 * $quad}] [expr {4 * $quad + 1}] [expr {4 * $quad + 2}] [expr {4 * $quad + 3}]] {
    foreach cell [all_registers -cells] {
      if {[regexp "^u_lane\\\[$lane\\\]\\.u_skew\\.u_table\\." [get_full_name $cell]]} {
        lappend starts $cell
      }
    }
    lappend read_ports {*}[get_pins -quiet "u_lane?$lane?.u_skew.u_sram.u_macro/B_ADDR* u_lane?$lane?.u_skew.u_sram.u_macro/B_MEN"]
  }
  if {![llength $read_ports]} {
    puts "FAIL aligner $quad: no SRAM read port found"
    incr failures
    continue
  }
  foreach {label ends} [list "SRAM read ports" $read_ports "aligner state" [dict get $aligners $quad]] {
    set path [lindex [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1] 0]
    if {$path eq ""} {
      puts "FAIL aligner $quad: no path to the $label"
      incr failures
      continue
    }
    puts [format "Release loop %d to the %s: %s to %s, slack %.3f ns" $quad $label \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
    report_checks -path_delay max -from $starts -to $ends -fields {cap slew fanout} -digits 3
  }
}
exit [expr {$failures > 0}]
