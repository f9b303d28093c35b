# Memory clock pins leave clk_core before the tree is built
# They get a shorter branch of their own after the tree (cts_post.tcl). The pins are kept in
# ::sram_clock_pins for that step, which runs in the same session.

set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_core"} {
      error "memory clock: [$inst getName]/$pin is not on clk_core"
    }
    $iterm disconnect
    lappend ::sram_clock_pins $iterm
  }
}
puts "Memory clock: [llength $::sram_clock_pins] pins taken off clk_core for the tree"

# A buffer at every data input that meets logic directly (scan inputs stitched to a flop)
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
      || [string match clk_* [$bterm getName]]} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name input_buffer -net_name input_net
    incr buffered
  }
}
puts "Input buffers: $buffered ports"
