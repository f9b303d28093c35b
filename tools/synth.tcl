# Synthesis of heron_sdirx or the top in SYNTH_TOP: gatesyn tools/synth.tcl OUT_DIR SDC FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set sram_lib $::env(SRAM_SLOW_LIB)

set_thread_count $::env(SYNTH_THREADS)

# Libraries, macros last
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $::env(SRAM_LEF)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib

# Scan flops come in at the floorplan. Delay, hold and antenna cells belong to the layout.
set_dont_use [list {*}$::env(SYNTH_DONT_USE)]

# Registers pair by name with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set top heron_sdirx
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
  set top $::env(SYNTH_TOP)
}

# Units kept whole where their sizes are wanted, each built in place
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_UNITS)
}

read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# Hand-instantiated clock gates stay, the enables tied high included
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

set goal balanced
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
  set goal $::env(SYNTH_GOAL)
}
synthesize -effort medium -goal $goal -stages $out_dir/stages
write_netlist -flat -noattr $out_dir/synth.v

report_results
report_checks -path_count 5 -digits 3
stat
