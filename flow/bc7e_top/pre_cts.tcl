# Top clock tree set-up

# Size the tree for M5 wires
# The platform's clock wire estimate is a thin lower layer at 51 ohm/um. The trunk runs on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Take the clock pins of one macro kind off the clock net, and list them with their nets
proc detach_clock_pins { master pin count } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    set iterm [$inst findITerm $pin]
    lappend pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "pre_cts: [llength $pins] $master clock pins taken off the tree"
  if { [llength $pins] != $count } {
    error "pre_cts: expected $count $master clock pins"
  }
  return $pins
}

# Take the SRAM clock pins off the clock net
# The builder would put the SRAMs on the macro tree with the tiles, far from the registers that drive them.
# They join the register tree about 50 ps early once it is built (post_cts.tcl).
set ::sram_clock_pins [detach_clock_pins fakeram_256x128 clk 6]

# Take the tile clock pins off the clock net
# The builder would hang the tiles on long wires at up to 260 ps of slew and 90 ps apart. They get their own
# trunk on the spine once the register tree is built (tile_clock.tcl).
set ::tile_clock_pins [detach_clock_pins bc7e_tile core_clk 8]
