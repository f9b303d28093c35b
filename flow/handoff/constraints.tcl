# Constraints of one mode as the layout resolves them, with both corners loaded so that the
# port budgets' reference register is the one nearest the mean arrival at both
define_corners slow fast
foreach lib $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEWS_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEWS_ODB)
source [file join [file dirname [info script]] .. parasitics.tcl]
read_spef -corner slow $::env(VIEWS_SLOW_SPEF)
read_spef -corner fast $::env(VIEWS_FAST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc $::env(VIEWS_SDC_OUT)
