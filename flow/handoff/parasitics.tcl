# Parasitics of the final database, extracted as sign-off extracts them, with a scaled copy a corner
define_corners slow fast
source [file join [file dirname [info script]] .. parasitics.tcl]
read_db $::env(VIEWS_ODB)
parasitics::extract $::env(VIEWS_SPEF_STEM)
