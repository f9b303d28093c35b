# Heron-SDIRX constraints, modes func and shift (SIGNOFF_MODE), and the layout flow

# The layout flow runs in func mode. Its scan data pins keep their setup and hold checks
# under the case analysis, so shift paths get hold repair at the core clock too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set core_period 40.0
  set ring_period 40.0
} else {
  set core_period 7.272
  set ring_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "shift"} {
  # Shift mode holds the scan enable on
  set_case_analysis 1 [get_ports scan_en]
  # Test mode bypasses the reset synchronizers while shifting
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional mode never shifts
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode keeps the reset synchronizers in the path
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set xp_outputs [get_ports {xp_data* xp_valid* xp_sol* xp_tag*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_* rst_* phy_* xp_hold ring_rx_* scan_in*}]
set_load 0.020 $xp_outputs
set_load 0.010 [get_ports {ring_tx_* scan_out*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# West, PHY lanes
set phy_inputs [get_ports {phy_data* phy_valid* phy_lock*}]
set_input_delay {*}$core_outside -max 2.9 $phy_inputs
set_input_delay {*}$core_outside -min 0.0 $phy_inputs

# East, crosspoint
set_input_delay {*}$core_outside -max 3.6 [get_ports xp_hold]
set_input_delay {*}$core_outside -min 0.0 [get_ports xp_hold]
set_output_delay {*}$core_outside -max 3.6 $xp_outputs
set_output_delay {*}$core_outside -min 0.0 $xp_outputs

# South, register ring
set_input_delay {*}$ring_outside -max 18.0 [get_ports ring_rx_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rx_*]
set_output_delay {*}$ring_outside -max 18.0 [get_ports ring_tx_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_tx_*]

# South, scan chains
# Chains 0 to 15 hold clk_core registers and chain 16 the clk_ring registers. Outside shift
# mode the chain ends get half a core period, only so that they stay timed.
if {$mode eq "shift"} {
  set scan_budget 18.0
} else {
  set scan_budget 3.6
}
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[16]}]

# Clock domain crossings
# Core and ring clocks are asynchronous and every crossing ends in a synchronizer or a
# toggle handshake with held data. We bound the crossing delay to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] $core_period
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Ring to core, bounded like the other direction
set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] $core_period
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Resets
# Both resets assert asynchronously and are released through synchronizers in their own
# domain, so the inputs are only bounded, to one core period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] $core_period
# No hold check on an asynchronous reset input
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
