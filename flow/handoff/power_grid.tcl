# Power and static IR drop at the typical corner
# The grid is fed at the block's supply pins, which are all its TopMetal1 straps, since the chip's
# own feed points are not known here.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
source [file join [file dirname [info script]] .. parasitics.tcl]
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

report_power -digits 4 > $::env(VIEWS_POWER_REPORT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(VIEWS_REPORTS)/ir_$net.csv
}
