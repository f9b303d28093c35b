# Scan chains by location, then the clock trunk over the placed registers
source $::env(FLOW_DIR)scan_stitch.tcl
source $::env(DERIVATIVE_DIR)clock_trunk.tcl
