# Timing view of one mode at one corner, in a session of its own
# With several corners loaded, a view takes the slow corner's clock-to-output at the fast one.
# The constraints come without driving cells, which would otherwise count in every arc.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
source [file join [file dirname [info script]] .. parasitics.tcl]
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_NAME) $::env(VIEWS_LIB)
