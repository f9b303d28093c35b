# Reads an SDC so that any object query matching nothing stops the run, then requires a
# clean check_setup. Usage: source it, then check_constraints SDC_FILE REPORT_FILE.

proc check_constraints {sdc_file report_file} {
  foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::checked_$getter] eq ""} {
      rename ::$getter ::checked_$getter
      proc ::$getter {args} [string map [list GETTER $getter] {
        set found [::checked_GETTER {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
          error "constraint matches nothing: GETTER $args"
        }
        return $found
      }]
    }
  }
  uplevel #0 [list source $sdc_file]

  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report_file
  set report [open $report_file]
  set findings [string trim [read $report]]
  close $report
  if {$findings ne ""} {
    puts $findings
    error "constraints: check_setup reports gaps, see $report_file"
  }
  puts "Constraints: every object matched and check_setup is clean"
}
