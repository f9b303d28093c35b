# Wire and via values for every timer of the flow, as sign-off reads the routed layout
#
# Sign-off extracts with the kit's nominal rules, gives each cut the resistance of the technology
# LEF (20 ohm a via, 22 ohm a contact), and scales every capacitance by 1.12 at the slow corner and
# 0.88 at the fast one. The platform's RC settings leave the vias at 2 ohm, a tenth of that, which
# read paths through via stacks up to 0.25 ns faster than sign-off does. Every stage, report and
# view sources this file after its libraries, so that estimates and extractions agree with it.

namespace eval parasitics {
  variable here [file dirname [file normalize [info script]]]
  variable capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

  # Per-length values of the platform's correlation, in ohm/um and fF/um
  variable layer_values {
    Metal1 8.54576 1e-7
    Metal2 2.53519 0.169121
    Metal3 1.54329 0.182832
    Metal4 0.631424 0.166454
    Metal5 0.684051 0.0857431
  }
  variable signal_wire {2.07259 0.173072}
  variable clock_wire {2.48603 0.144812}

  # Every cut layer's resistance as the technology LEF gives it
  variable cut_resistance {}
}

# Corners of the session: corners in older timers, scenes in newer ones
proc parasitics::corners {} {
  if {[info commands ::sta::corners] ne ""} {
    return [lmap corner [sta::corners] {$corner name}]
  }
  return [sta::scenes]
}

proc parasitics::tech_lef {} {
  if {[info exists ::env(TECH_LEF)]} {
    return $::env(TECH_LEF)
  }
  return $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
}

proc parasitics::read_cut_resistance {} {
  variable cut_resistance
  set cut_resistance {}
  set lef [open [tech_lef]]
  set layer ""
  set cut 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cut_resistance $layer $ohms
      set cut 0
    }
  }
  close $lef
  if {![dict exists $cut_resistance Via1] || ![dict exists $cut_resistance Cont]} {
    error "parasitics: no cut resistance for Cont and Via1 in [tech_lef]"
  }
}

# Scale of a corner's capacitance, by the corner's name (slow, fast, typ, or a Liberty corner name)
proc parasitics::scale_of {corner} {
  variable capacitance_scale
  foreach {role factor} $capacitance_scale {
    if {[string match -nocase "*$role*" $corner]} {
      return $factor
    }
  }
  if {[info exists ::env(PARASITICS_CORNER)]} {
    return [dict get $capacitance_scale $::env(PARASITICS_CORNER)]
  }
  error "parasitics: corner $corner is neither slow, fast nor typ, and PARASITICS_CORNER is unset"
}

# The database's cut layers take the LEF's resistance, which extraction and the estimates read
proc parasitics::set_cut_resistance {} {
  variable cut_resistance
  set tech [ord::get_db_tech]
  dict for {name ohms} $cut_resistance {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} {
      $layer setResistance $ohms
    }
  }
}

# Estimates: the platform's values per length, capacitance scaled for each corner, and the LEF's
# cut resistance. The session's units come from the Liberty read before this file.
proc parasitics::set_estimates {} {
  variable layer_values
  variable signal_wire
  variable clock_wire
  variable cut_resistance
  set ohm [sta::unit_scale resistance]
  set farad [sta::unit_scale capacitance]
  set metre [sta::unit_scale distance]
  if {$ohm <= 0 || $farad <= 0 || $metre <= 0} {
    error "parasitics: no units yet; read the Liberty files first"
  }
  set per_um [expr {$metre / 1e-6}]
  foreach name [corners] {
    set scale [scale_of $name]
    foreach {layer ohms femtofarads} $layer_values {
      set_layer_rc -corner $name -layer $layer -resistance [expr {$ohms / $ohm * $per_um}] \
        -capacitance [expr {$femtofarads * 1e-15 * $scale / $farad * $per_um}]
    }
    dict for {cut ohms} $cut_resistance {
      if {[[ord::get_db_tech] findLayer $cut] ne "NULL"} {
        set_layer_rc -corner $name -via $cut -resistance [expr {$ohms / $ohm}]
      }
    }
    lassign $signal_wire ohms femtofarads
    set_wire_rc -corner $name -signal -resistance [expr {$ohms / $ohm * $per_um}] \
      -capacitance [expr {$femtofarads * 1e-15 * $scale / $farad * $per_um}]
    lassign $clock_wire ohms femtofarads
    set_wire_rc -corner $name -clock -resistance [expr {$ohms / $ohm * $per_um}] \
      -capacitance [expr {$femtofarads * 1e-15 * $scale / $farad * $per_um}]
  }
  set_cut_resistance
}

# Extraction of the routed wires with the kit's nominal rules and the LEF's cuts, written to
# STEM.spef and read back by the timer, each corner's copy scaled as sign-off scales it
proc parasitics::extract {stem} {
  variable here
  set_cut_resistance
  extract_parasitics -ext_model_file [rules_file]
  write_spef $stem.spef
  foreach name [corners] {
    set scaled ${stem}_$name.spef
    exec python3 [file join $here .. scripts scale_spef.py] $stem.spef $scaled [scale_of $name]
    read_spef -corner $name $scaled
  }
}

proc parasitics::rules_file {} {
  if {[info exists ::env(PLATFORM_DIR)]} {
    return $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  return $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
}

# A cut resistance that differs from the LEF's is an error: a timer must not read stale vias
proc parasitics::check {} {
  variable cut_resistance
  set tech [ord::get_db_tech]
  dict for {name ohms} $cut_resistance {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL" && abs([$layer getResistance] - $ohms) > 1e-6 * $ohms} {
      error "parasitics: $name holds [$layer getResistance] ohm, the LEF $ohms ohm"
    }
  }
}

parasitics::read_cut_resistance
if {[ord::get_db_tech] ne "NULL" && [llength [parasitics::corners]]} {
  parasitics::set_estimates
  parasitics::check
}
