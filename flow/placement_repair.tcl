# Setup repair on placed wires ahead of legalization; hold waits for the clock tree
repair_timing -setup -repair_tns 100 -skip_last_gasp
