# Top after the clock tree

# Where CLOCK_WIRE_RES and CLOCK_WIRE_CAP are set (config.mk), clock wires are measured from here on with
# those values instead of the M5 estimate that the tree was built on.
if { [info exists ::env(CLOCK_WIRE_RES)] && $::env(CLOCK_WIRE_RES) ne "" } {
  set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
  estimate_parasitics -placement
}

# Read the SDC again on the built tree
# The port budgets count from the registers' mean clock arrival, which only exists now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Bring far leaf buffers to their registers
source $::env(FLOW_SCRIPTS_DIR)/leaf_buffers.tcl
place_leaf_buffers $::env(CLOCK_LEAF_LIMIT_UM)

# Balance the gated branches and the leaves to the register mean
source $::env(TOP_FLOW_DIR)/balance_clock.tcl
balance_clock core_clk

# Build the tiles' own trunk and line it up with the registers
source $::env(TOP_FLOW_DIR)/tile_clock.tcl
build_tile_clock $::tile_clock_pins
estimate_parasitics -placement

# Run the scan chains one clock leaf at a time, where SCAN_REORDER is 1 (config.mk)
if { [info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER) } {
  source $::env(FLOW_SCRIPTS_DIR)/scan_reorder.tcl
  scan_reorder
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sram_clock_lead [expr {$::env(SRAM_CLOCK_LEAD_PS) * 1e-12}]

# Mean register latency of a clock at the slow corner, in seconds
proc register_mean { clock } {
  return [expr {[mean_clock_arrival $clock slow] * 1e-12}]
}

# Instance that drives the net of a pin
proc clock_driver { iterm } {
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  error "post_cts: no driver on [[$iterm getNet] getName]"
}

proc iterm_location { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the tree's buffer outputs on core_clk
# Each is a place where an SRAM clock can branch off, at the arrival measured there.
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match BUF* [$master getName]] } {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  # A buffer behind a clock gate would gate the SRAM too, a delay buffer is too weak to share, and a load on
  # the tiles' trunk would move the tiles
  if { [balance_domain $inst] ne "port:core_clk" || [string match balance_delay_* [$inst getName]]
       || [string match tile_clock_* [$inst getName]] } {
    continue
  }
  set arrival [balance_pin_arrival "[$inst getName]/Y"]
  if { $arrival eq "" } {
    continue
  }
  lappend taps [list $net $arrival {*}[iterm_location $output]]
}
puts "post_cts: [llength $taps] clock tree buffer outputs"
if { [llength $taps] == 0 } {
  error "post_cts: no clock tree buffer output with a clock arrival"
}

# Hang each SRAM clock on the register tree ahead of its registers
# The target is the mean register latency less the lead. A new buffer beside the SRAM drives its pin, and
# the tap is the buffer output whose arrival, plus an estimate for the new buffer and its wire, comes
# nearest the target. A tap farther than SRAM_CLOCK_TAP_LIMIT_UM is reached through a chain of repeaters,
# because one wire to the new buffer would break the slew limit.
set register_mean [register_mean core_clk]
set target [expr {$register_mean - $::sram_clock_lead}]
puts [format "post_cts: core_clk register mean %.1f ps, SRAM clock target %.1f ps" [expr {$register_mean * 1e12}] \
  [expr {$target * 1e12}]]
set buffer_delay 15e-12
set wire_delay_per_um 0.08e-12

# Aim early, since delay buffers correct an early clock reliably
# The estimate for a new branch reads early: in run top 9 the first choices came out 34 to 49 ps late, and
# aimed 70 ps early they came out 20 ps early to 24 ps late.
set aim [expr {$target - $::env(SRAM_CLOCK_AIM_EARLY_PS) * 1e-12}]
set index 0
set chosen [dict create]
set chain [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name clock_net_name
  set sram [$block findInst $inst_name]
  set iterm [$sram findITerm clk]
  lassign [iterm_location $iterm] x y
  set best ""
  set best_cost ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if { $distance > $::env(SRAM_CLOCK_TAP_LIMIT_UM) } {
      set hops [expr {int(ceil($distance / $::env(BALANCE_HOP_UM)))}]
      set estimate [expr {$arrival + $buffer_delay + $hops * $::balance_hop_delay}]
    } else {
      set hops 0
      set estimate [expr {$arrival + $buffer_delay + $distance * $wire_delay_per_um}]
    }
    set cost [expr {abs($estimate - $aim) + 0.05e-12 * $distance}]
    if { $best eq "" || $cost < $best_cost } {
      set best $net
      set best_cost $cost
      dict set chosen $inst_name $tap
      dict set chain $inst_name $hops
    }
  }
  if { $best eq "" } {
    error "post_cts: no clock tap for $inst_name"
  }
  $iterm connect $best
  puts "post_cts: $inst_name clock joins [$best getName] through [dict get $chain $inst_name] repeaters"
}

# Put the new buffer beside each SRAM clock pin
# The parasitics are estimated again first, since the pins were joined to their taps in the database.
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
  set inst_name [lindex $entry 0]
  lassign [iterm_location [[$block findInst $inst_name] findITerm clk]] x y
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins $inst_name/clk] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  incr index
}

# Chain the taps beyond reach of one wire to their buffers
foreach entry $::sram_clock_pins {
  set inst_name [lindex $entry 0]
  set hops [dict get $chain $inst_name]
  set buffer_input [[clock_driver [[$block findInst $inst_name] findITerm clk]] findITerm A]
  lassign [iterm_location $buffer_input] x y
  lassign [dict get $chosen $inst_name] net arrival tap_x tap_y
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set share [expr {double($hop) / ($hops + 1)}]
    balance_delay $buffer_input [expr {round($tap_x + ($x - $tap_x) * $share)}] \
      [expr {round($tap_y + ($y - $tap_y) * $share)}] $::env(BALANCE_REPEATER) balance_repeater
  }
  if { $hops > 0 } {
    dict set chosen $inst_name [list [$buffer_input getNet] [expr {$arrival + $hops * $::balance_hop_delay}] $x $y]
  }
}

# Hold the early clocks back with delay buffers ahead of each SRAM's buffer
# A late clock is left as it is. In run top 9, moves to earlier taps on estimated wire delays made them
# later, by up to 80 ps in one case, so the first choice aims early instead.
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set delayed 0
  foreach entry $::sram_clock_pins {
    set inst_name [lindex $entry 0]
    set actual [balance_pin_arrival $inst_name/clk]
    set buffer_input [[clock_driver [[$block findInst $inst_name] findITerm clk]] findITerm A]
    lassign [iterm_location $buffer_input] x y
    set error [expr {$actual - $target}]
    puts [format "post_cts: round %d, %s clock %.1f ps from its target" $round $inst_name [expr {$error * 1e12}]]
    if { $error > -$::env(SRAM_CLOCK_TOLERANCE_PS) * 1e-12 } {
      continue
    }
    # Round down below two thirds of a buffer, since a delay buffer here gives 25 to 33 ps at SS
    for {set index 0} {$index < int(-$error / ($::env(SRAM_CLOCK_DELAY_PS) * 1e-12) + 0.33)} {incr index} {
      balance_delay $buffer_input $x $y $::env(BALANCE_DELAY_BUFFER)
      incr delayed
    }
  }
  if { $delayed == 0 } {
    break
  }
}

# Delay the cfg_clk root to the core_clk registers
# cfg_clk is a small tree, so its registers would be clocked well ahead of the core_clk registers
# that they exchange data with, which are balanced to the tiles' insertion delay. A chain of buffers at
# the root closes the gap to within one buffer delay.
set cfg_port [$block findBTerm cfg_clk]
set cfg_net [$cfg_port getNet]
lassign [iterm_location [lindex [$cfg_port getBPins] 0]] cfg_x cfg_y
set delays 0
estimate_parasitics -placement
# The gap counts the lead that the routed cfg_clk tree shows over the estimate (config.mk)
set cfg_lead [expr {$::env(CFG_CLOCK_ESTIMATE_LEAD_PS) * 1e-12}]
set gap [expr {[register_mean core_clk] - [register_mean cfg_clk] + $cfg_lead}]
puts [format "post_cts: cfg_clk registers %.1f ps ahead of core_clk, with the estimate's lead" [expr {$gap * 1e12}]]
if { $gap > $::env(CFG_CLOCK_LIMIT_PS) * 1e-12 } {
  error "post_cts: cfg_clk gap above CFG_CLOCK_LIMIT_PS"
}
# Insert most of the gap at once, at the delay that the last batch gave each buffer
set per_buffer 20e-12
while { $gap > $::env(CFG_CLOCK_BALANCE_PS) * 1e-12 && $delays < $::env(CFG_CLOCK_DELAY_LIMIT) } {
  set batch [expr {max(1, min($::env(CFG_CLOCK_DELAY_LIMIT) - $delays, int(0.7 * $gap / $per_buffer)))}]
  for {set index 0} {$index < $batch} {incr index} {
    insert_buffer -buffer_cell $::env(CFG_CLOCK_DELAY_BUFFER) -net [$cfg_net getName] \
      -location [list [expr {$cfg_x / double($dbu)}] [expr {$cfg_y / double($dbu) - 2.0 * ($delays + 1)}]] \
      -buffer_name cfg_clk_delay_$delays -net_name cfg_clk_delayed_$delays
    incr delays
  }
  estimate_parasitics -placement
  set last_gap $gap
  set gap [expr {[register_mean core_clk] - [register_mean cfg_clk] + $cfg_lead}]
  set per_buffer [expr {max(5e-12, ($last_gap - $gap) / $batch)}]
  puts [format "post_cts: %d root delay buffers, gap %.1f ps" $delays [expr {$gap * 1e12}]]
}

# Report the SRAM clocks
estimate_parasitics -placement
set register_mean [register_mean core_clk]
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set arrival [balance_pin_arrival $name/clk]
  if { $arrival eq "" } {
    error "post_cts: no clock arrival at $name/clk"
  }
  set lead [expr {($register_mean - $arrival) * 1e12}]
  puts [format "post_cts: %s clock %.1f ps ahead of the register mean" $name $lead]
}

# Read the SDC again, so that the port budgets count from the registers' mean on the finished tree
# (each budget refers to the register pin nearest the mean when it is read, and the trees above moved them)
source $::env(FLOW_SDC_FILE)

# Repair setup and hold at both corners
# With SCAN_HOLD_MARGIN_PS set, the scan inputs get a hold margin of their own (flow/scripts/scan_hold_margin.tcl).
source $::env(FLOW_SCRIPTS_DIR)/scan_hold_margin.tcl
# Hold repair after the tree takes 9,300 buffers or more (runs top 17 to 19), close to OpenROAD's default cap
# of 20% of the instances, and the tree of run top 20 stopped at that cap (RSZ-0060, 10,528 buffers), so the
# cap is raised to 30%.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose

# Join the supply pins of the new buffers
global_connect
