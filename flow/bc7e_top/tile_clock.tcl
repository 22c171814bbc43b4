# Tile clock trunk

# The tiles' clock pins were taken off core_clk before the tree (pre_cts.tcl). The trunk drops from the port
# down the channel between u_tile1 and u_tile2 to the spine centre and runs west and east along the spine.
# Each tile pin gets its own driver a short stub away, on the spine side, so that no pin sees a long wire.
# Early branches are held back with delay buffers until the eight pins arrive together, and then the whole
# trunk or the register tree root is delayed, so that the tiles' registers are clocked with the top's.

set ::tile_clock_block [ord::get_db_block]
set ::tile_clock_dbu [$::tile_clock_block getDbUnitsPerMicron]
set ::tile_clock_count 0

proc tile_clock_um { value } {
  return [expr {round($value * $::tile_clock_dbu)}]
}

# Make one trunk buffer at a location in um, driving a new net
proc tile_clock_buffer { cell x y input_net } {
  set master [[ord::get_db] findMaster $cell]
  set name tile_clock_[incr ::tile_clock_count]
  set buffer [odb::dbInst_create $::tile_clock_block $master $name]
  set net [odb::dbNet_create $::tile_clock_block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [tile_clock_um $x] [tile_clock_um $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Put one delay buffer ahead of an input pin, beside it
proc tile_clock_delay { input cell } {
  set box [$input getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::tile_clock_dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::tile_clock_dbu}]
  set old_net [$input getNet]
  set buffer [tile_clock_buffer $cell $x $y $old_net]
  $input disconnect
  $input connect [[$buffer findITerm Y] getNet]
}

proc tile_clock_pin_location { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::tile_clock_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::tile_clock_dbu}]]
}

# Latest arrival at the tile pins at the slow corner, in seconds, as a dict of tile to arrival
proc tile_clock_arrivals { tiles } {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach tile $tiles {
    set arrival [balance_pin_arrival $tile/core_clk]
    if { $arrival eq "" } {
      error "tile_clock: no clock arrival at $tile/core_clk"
    }
    dict set arrivals $tile $arrival
  }
  return $arrivals
}

proc build_tile_clock { tile_pins } {
  set block $::tile_clock_block
  set port [$block findBTerm core_clk]
  lassign [tile_clock_pin_location [lindex [$port getBPins] 0]] port_x port_y

  # Follow the builder's long-wire repeaters from the port down to the register tree's root
  set port_net [$port getNet]
  while { 1 } {
    set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]] } {
      break
    }
    set port_net [[$inst findITerm Y] getNet]
  }
  puts "tile_clock: trunk taps [$port_net getName]"
  set stub_um $::env(TILE_CLOCK_STUB_UM)

  # Find the spine between the rows from the pins' heights
  set north_y ""
  set south_y ""
  set xs {}
  foreach entry $tile_pins {
    lassign $entry tile_name
    set iterm [[$block findInst $tile_name] findITerm core_clk]
    lassign [tile_clock_pin_location $iterm] x y
    lappend xs $x
    if { $north_y eq "" || $y > $north_y } { set north_y $y }
    if { $south_y eq "" || $y < $south_y } { set south_y $y }
  }
  set spine_y [expr {($north_y + $south_y) / 2.0}]
  set west_x [expr {([tcl::mathfunc::min {*}$xs] + $port_x) / 2.0}]
  set east_x [expr {([tcl::mathfunc::max {*}$xs] + $port_x) / 2.0}]
  puts [format "tile_clock: spine at y %.1f um, trunk from x %.1f to %.1f um" $spine_y $west_x $east_x]

  # Place the centre, west and east trunk buffers on the spine
  set centre [tile_clock_buffer $::env(TILE_CLOCK_TRUNK_BUFFER) $port_x $spine_y $port_net]
  set centre_net [[$centre findITerm Y] getNet]
  set west [tile_clock_buffer $::env(TILE_CLOCK_TRUNK_BUFFER) $west_x $spine_y $centre_net]
  set east [tile_clock_buffer $::env(TILE_CLOCK_TRUNK_BUFFER) $east_x $spine_y $centre_net]

  # Drive each tile pin from its own buffer, a stub away from the pin towards the spine
  set tiles {}
  foreach entry $tile_pins {
    lassign $entry tile_name
    set iterm [[$block findInst $tile_name] findITerm core_clk]
    lassign [tile_clock_pin_location $iterm] x y
    set branch [expr {$x < $port_x ? $west : $east}]
    set driver_y [expr {$y > $spine_y ? $y - $stub_um : $y + $stub_um}]
    set driver [tile_clock_buffer $::env(TILE_CLOCK_PIN_BUFFER) $x $driver_y [[$branch findITerm Y] getNet]]
    $iterm connect [[$driver findITerm Y] getNet]
    dict set ::tile_clock_drivers $tile_name $driver
    lappend tiles $tile_name
    puts "tile_clock: $tile_name clock pin driven by [$driver getName] through [$branch getName]"
  }

  # Hold the early tiles back to the latest
  for {set round 1} {$round <= 4} {incr round} {
    set arrivals [tile_clock_arrivals $tiles]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set changed 0
    dict for {tile arrival} $arrivals {
      set gap [expr {$latest - $arrival}]
      puts [format "tile_clock: round %d, %s %.1f ps, %.1f ps ahead of the latest" $round $tile \
        [expr {$arrival * 1e12}] [expr {$gap * 1e12}]]
      # Round down below two thirds of a buffer, since one buffer too many makes that tile the latest
      set count [expr {int($gap / ($::env(TILE_CLOCK_DELAY_PS) * 1e-12) + 0.33)}]
      set input [[dict get $::tile_clock_drivers $tile] findITerm A]
      for {set index 0} {$index < $count} {incr index} {
        tile_clock_delay $input $::env(TILE_CLOCK_DELAY_BUFFER)
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
  }

  # Line the tiles' registers up with the top's registers
  # A tile's registers are clocked its own insertion delay after its pin. The later side is left alone and
  # the earlier one delayed, one buffer at a time, since the mean moves with each.
  set root_input ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm getInst] ne $centre && [$iterm isInputSignal] } {
      set root_input $iterm
    }
  }
  if { $root_input eq "" } {
    error "tile_clock: no register tree root on [$port_net getName]"
  }
  set latency [expr {$::env(TILE_CLOCK_LATENCY_PS) * 1e-12}]
  set tolerance [expr {$::env(TILE_CLOCK_TOLERANCE_PS) * 1e-12}]
  for {set step 0} {$step < $::env(TILE_CLOCK_DELAY_LIMIT)} {incr step} {
    set arrivals [tile_clock_arrivals $tiles]
    set tile_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] + $latency}]
    set register_mean [expr {[mean_clock_arrival core_clk slow] * 1e-12}]
    set gap [expr {$register_mean - $tile_mean}]
    puts [format "tile_clock: tile registers at %.1f ps, top registers at %.1f ps" [expr {$tile_mean * 1e12}] \
      [expr {$register_mean * 1e12}]]
    if { abs($gap) < $tolerance } {
      break
    }
    if { $gap > 0 } {
      tile_clock_delay [$centre findITerm A] $::env(TILE_CLOCK_DELAY_BUFFER)
    } else {
      tile_clock_delay $root_input $::env(TILE_CLOCK_DELAY_BUFFER)
    }
  }
  if { $step == $::env(TILE_CLOCK_DELAY_LIMIT) } {
    error "tile_clock: tiles and top registers still [format %.1f [expr {$gap * 1e12}]] ps apart"
  }
}
