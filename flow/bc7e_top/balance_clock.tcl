# Top clock balancing

# The builder leaves the top's registers over about 190 ps of latency: gated branches hang one subtree
# below their clock gate, and the registers at the east and west edges sit behind long-wire repeaters.
# Each clock gate is moved to another point of the tree, or delayed, until its registers' mean latency lies
# within BALANCE_TOLERANCE_PS of the mean of all registers. A buffer below a clock gate only moves within
# that gate's branch. The last-level buffers are then only delayed, up to the latest of them: a leaf that
# joins an earlier tap loads it and makes every leaf below it late, which on the 695 um die (run top 11's
# first tree) took a gated branch of the feeder from 30 to 110 ps late in one round.

set ::balance_block [ord::get_db_block]
set ::balance_dbu [$::balance_block getDbUnitsPerMicron]

# Instance that drives the net of an input
proc balance_driver { iterm } {
  if { $iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" } {
    return ""
  }
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return ""
}

proc balance_clock_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match BUF* $master] || [string match INV* $master] } {
    return [$inst findITerm A]
  }
  return [$inst findITerm CLK]
}

proc balance_clock_output { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

# Nearest clock gate upstream of a tree cell, or else port:NAME for the clock port at the root
proc balance_domain { inst } {
  set current $inst
  while { 1 } {
    set input [balance_clock_input $current]
    set driver [balance_driver $input]
    if { $driver eq "" } {
      set net [$input getNet]
      if { $net ne "NULL" && [llength [$net getBTerms]] > 0 } {
        return "port:[[lindex [$net getBTerms] 0] getName]"
      }
      return none
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set current $driver
  }
}

proc balance_location { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Latest rise of the clock at a pin, in seconds
# The arrival search runs on demand, so a slack query comes first.
proc balance_pin_arrival { pin_name } {
  sta::worst_slack_cmd max
  set latest ""
  foreach vertex [[sta::get_port_pin_error pin $pin_name] vertices] {
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { $latest eq "" || [$path arrival] > $latest } {
        set latest [$path arrival]
      }
    }
    $paths finish
  }
  return $latest
}

proc balance_arrival { iterm } {
  return [balance_pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Remove tree buffers that a move left without load
proc balance_prune { net } {
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    set driver_name [$driver getName]
    set net_name [$net getName]
    puts "balance_clock: $driver_name has no load and is removed"
    dict set ::balance_removed $net_name 1
    # Delete through the timer's network, which keeps the module hierarchy consistent
    set cells [get_cells -quiet $driver_name]
    set nets [get_nets -quiet $net_name]
    if { [llength $cells] != 1 || [llength $nets] != 1 } {
      error "balance_clock: $driver_name or $net_name not found by the timer"
    }
    delete_instance $cells
    delete_net $nets
    set net $upstream
  }
}

# Put one buffer ahead of a clock input
# The buffer is made in the database at the top of the hierarchy. insert_buffer crashed here on a clock gate
# input that had been moved to another net in the database.
set ::balance_delays 0
set ::balance_removed [dict create]
set ::balance_delayed [dict create]
set ::balance_chained [dict create]
set ::balance_hop_delay [expr {$::env(BALANCE_HOP_PS) * 1e-12}]
set ::balance_buffer_delay [expr {$::env(BALANCE_DELAY_PS) * 1e-12}]
proc balance_delay { input x y cell {prefix balance_delay} } {
  global balance_block
  set master [[ord::get_db] findMaster $cell]
  set name ${prefix}_$::balance_delays
  set buffer [odb::dbInst_create $balance_block $master $name]
  set net [odb::dbNet_create $balance_block ${name}_net]
  $net setSigType CLOCK
  set old_net [$input getNet]
  [$buffer findITerm A] connect $old_net
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::balance_delays
}

# One round over one kind of tree cell
# kind is gate for the clock gates and leaf for the last-level buffers. Groups are balanced to target, or to
# the mean of this round when target is empty. Returns the number of changes and the mean.
proc balance_round { clock kind tolerance tap_limit_um target } {
  global balance_block balance_dbu
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]

  # Mean latency of all registers, and of the registers behind each gate and each leaf buffer
  set sum 0.0
  set groups [dict create]
  dict for {pin corners} $latencies {
    set time [dict get $corners slow]
    set sum [expr {$sum + $time}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set leaf [balance_driver [$inst findITerm CLK]]
    if { $leaf eq "" } {
      continue
    }
    if { $kind eq "leaf" } {
      if { [string match BUF* [[$leaf getMaster] getName]] } {
        dict lappend groups [$leaf getName] $time
      }
    } else {
      set gate [balance_domain $inst]
      if { ![string match port:* $gate] && $gate ne "none" } {
        dict lappend groups $gate $time
      }
    }
  }
  set mean [expr {$sum / [dict size $latencies]}]
  if { $target eq "" } {
    set target $mean
  } elseif { $target eq "latest" } {
    # Half the tolerance below the latest group, so that it needs no delay
    set target -Inf
    dict for {name times} $groups {
      set target [expr {max($target, [tcl::mathop::+ {*}$times] / [llength $times])}]
    }
    set target [expr {$target - $tolerance / 2}]
  }

  # Tree cell outputs, each a tap at its measured arrival
  set taps {}
  foreach net [$balance_block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [balance_driver [lindex [$net getITerms] 0]]
    if { $driver eq "" } {
      continue
    }
    set master [[$driver getMaster] getName]
    if { ![string match BUF* $master] && ![string match ICG* $master] } {
      continue
    }
    set output [balance_clock_output $driver]
    set arrival [balance_arrival $output]
    if { $arrival eq "" } {
      continue
    }
    set domain [expr {[string match ICG* $master] ? [$driver getName] : [balance_domain $driver]}]
    lappend taps [list $net $arrival $domain {*}[balance_location $output] [$net getName] [$driver getName]]
  }

  # Measure every group before the first change, so that the timer is not updated in between
  # The delay of one delay buffer is taken again from the groups that the last round delayed.
  set worst 0.0
  set off {}
  set shifts {}
  set hop_errors {}
  dict for {name times} $groups {
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set error [expr {$group_mean - $target}]
    if { [dict exists $::balance_delayed $name] } {
      lassign [dict get $::balance_delayed $name] old_error count
      lappend shifts [expr {($error - $old_error) / $count}]
    }
    if { [dict exists $::balance_chained $name] } {
      lappend hop_errors [expr {$error / [dict get $::balance_chained $name]}]
    }
    set worst [expr {max($worst, abs($error))}]
    if { abs($error) >= $tolerance } {
      set inst [$balance_block findInst $name]
      lappend off [list $name $error [balance_arrival [balance_clock_input $inst]]]
    }
  }

  if { [llength $shifts] > 0 } {
    set ::balance_buffer_delay [expr {max(10e-12, [tcl::mathop::+ {*}$shifts] / [llength $shifts])}]
    puts [format "balance_clock: one delay buffer measured at %.1f ps" [expr {$::balance_buffer_delay * 1e12}]]
  }
  if { [llength $hop_errors] > 0 } {
    set ::balance_hop_delay [expr {max(15e-12, $::balance_hop_delay + [tcl::mathop::+ {*}$hop_errors] / [llength $hop_errors])}]
    puts [format "balance_clock: one repeater hop measured at %.1f ps" [expr {$::balance_hop_delay * 1e12}]]
  }
  set ::balance_delayed [dict create]
  set ::balance_chained [dict create]
  if { $kind eq "leaf" } {
    return [balance_leaf_delays $groups $target $tolerance $mean $worst]
  }
  set wire_per_um 0.1e-12
  set buffer_delay $::balance_buffer_delay
  set hop_um $::env(BALANCE_HOP_UM)
  set hop_delay $::balance_hop_delay
  set fanout_limit $::env(BALANCE_TAP_FANOUT)
  set loads [dict create]
  foreach tap $taps {
    dict set loads [lindex $tap 5] [expr {[llength [[lindex $tap 0] getITerms]] - 1}]
  }
  set joined [dict create]
  set moved 0
  set delayed 0
  foreach entry $off {
    lassign $entry name error input_arrival
    set inst [$balance_block findInst $name]
    set input [balance_clock_input $inst]
    set own_net [[balance_clock_output $inst] getNet]
    set domain [balance_domain $inst]
    lassign [balance_location $input] x y

    # Find the tap nearest the arrival wanted at the input, within reach of one wire or of a repeater chain
    set wanted [expr {$input_arrival - $error}]
    set best ""
    set best_cost [expr {abs($error)}]
    set best_hops 0
    foreach tap $taps {
      lassign $tap net arrival tap_domain tap_x tap_y tap_name tap_driver
      if { [dict exists $::balance_removed $tap_name] } {
        continue
      }
      # A leaf joins no other leaf's net, which could close a loop when both move in one round, and no
      # delay buffer's net, whose weak driver would slow the leaf that it holds back.
      if { $kind eq "leaf" && ([dict exists $groups $tap_driver] || [string match balance_delay_* $tap_driver]) } {
        continue
      }
      if { [dict exists $joined $tap_name] && [dict get $joined $tap_name] >= $::env(BALANCE_TAP_JOINS) } {
        continue
      }
      if { $tap_domain ne $domain || $net eq $own_net || $net eq [$input getNet]
           || [dict get $loads $tap_name] >= $fanout_limit } {
        continue
      }
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($balance_dbu)}]
      if { $distance <= $tap_limit_um } {
        set hops 0
        set estimate [expr {$arrival + $distance * $wire_per_um}]
      } elseif { $error > $::env(BALANCE_CHAIN_PS) * 1e-12 } {
        set hops [expr {int(ceil($distance / $hop_um))}]
        set estimate [expr {$arrival + $hops * $hop_delay}]
      } else {
        continue
      }
      if { $estimate > $wanted + $tolerance / 2 && $error > 0 } {
        continue
      }
      # An early leaf only waits behind delay buffers, which keeps the leaves' order in the tree
      if { $kind eq "leaf" && $error < 0 } {
        continue
      }
      # A chain costs a little more than a wire of the same result
      set cost [expr {abs($estimate - $wanted) + $hops * 2e-12}]
      if { $cost < $best_cost } {
        set best $tap
        set best_cost $cost
        set best_hops $hops
      }
    }

    # Move to that tap, or else hold an early group back with delay buffers
    if { $best ne "" } {
      lassign $best net arrival tap_domain tap_x tap_y tap_name
      set old_net [$input getNet]
      $input disconnect
      $input connect $net
      dict incr loads $tap_name
      dict incr joined $tap_name
      balance_prune $old_net
      if { $best_hops > 0 } {
        # Repeaters evenly from the tap to the group, each new one next to the group's input
        for {set hop 1} {$hop <= $best_hops} {incr hop} {
          set share [expr {double($hop) / ($best_hops + 1)}]
          balance_delay $input [expr {round($tap_x + ($x - $tap_x) * $share)}] \
            [expr {round($tap_y + ($y - $tap_y) * $share)}] $::env(BALANCE_REPEATER) balance_repeater
        }
        # Later groups of this round can join the chain at its end
        set chain_end [$input getNet]
        lappend taps [list $chain_end [expr {$arrival + $best_hops * $hop_delay}] $domain $x $y [$chain_end getName] \
          chain]
        dict set loads [$chain_end getName] 1
        dict set ::balance_chained $name $best_hops
      }
      incr moved
      puts [format "balance_clock: %s %s %+.1f ps, moves to %s%s" $kind $name [expr {$error * 1e12}] [$net getName] \
        [expr {$best_hops > 0 ? " through $best_hops repeaters" : ""}]]
    } elseif { $error < 0 } {
      set count [expr {int(round(-$error / $buffer_delay))}]
      if { $count == 0 } {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        balance_delay $input $x $y $::env(BALANCE_DELAY_BUFFER)
      }
      dict set ::balance_delayed $name [list $error $count]
      incr delayed
      puts [format "balance_clock: %s %s %+.1f ps, %d delay buffers" $kind $name [expr {$error * 1e12}] $count]
    } else {
      puts [format "balance_clock: %s %s %+.1f ps, no earlier tap" $kind $name [expr {$error * 1e12}]]
    }
  }
  puts [format "balance_clock: %s round, register mean %.1f ps, target %.1f ps, worst group %.1f ps off, %d moved, %d delayed" \
    $kind [expr {$mean * 1e12}] [expr {$target * 1e12}] [expr {$worst * 1e12}] $moved $delayed]
  return [list [expr {$moved + $delayed}] $mean $target]
}

# Ancestors of a tree cell that are themselves register groups, nearest first
proc balance_group_ancestors { inst groups } {
  set ancestors {}
  set current $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [balance_driver [balance_clock_input $current]]
    if { $driver eq "" } {
      break
    }
    if { [dict exists $groups [$driver getName]] } {
      lappend ancestors [$driver getName]
    }
    set current $driver
  }
  return $ancestors
}

# Move the registers on a tree cell's output behind a chain of delay buffers of their own
proc balance_split { inst count } {
  global balance_block balance_dbu
  set net [[balance_clock_output $inst] getNet]
  set registers {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match BUF* $master] || [string match INV* $master] || [string match ICG* $master] } {
      continue
    }
    lappend registers $iterm
    lassign [balance_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  if { [llength $registers] == 0 } {
    return
  }
  set x [expr {$sum_x / [llength $registers]}]
  set y [expr {$sum_y / [llength $registers]}]
  # The buffer next to the registers is as strong as the tree cell that drove them
  set master [$inst getMaster]
  set name balance_delay_$::balance_delays
  incr ::balance_delays
  set buffer [odb::dbInst_create $balance_block $master $name]
  set own_net [odb::dbNet_create $balance_block ${name}_net]
  $own_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $own_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $own_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  for {set index 1} {$index < $count} {incr index} {
    balance_delay [$buffer findITerm A] $x $y $::env(BALANCE_DELAY_BUFFER)
  }
}

# Leaves are only held back, to the latest group. A last-level buffer can drive further buffers beside its
# registers, so whatever it is delayed by also delays every group below it: groups are planned from the
# root down, each takes what its ancestors were given this round off its own need, and a group with groups
# below it is delayed no more than the earliest of them still needs.
proc balance_leaf_delays { groups target tolerance mean worst } {
  global balance_block
  set need [dict create]
  set ancestors [dict create]
  set below [dict create]
  dict for {name times} $groups {
    dict set need $name [expr {$target - [tcl::mathop::+ {*}$times] / [llength $times]}]
    set list [balance_group_ancestors [$balance_block findInst $name] $groups]
    dict set ancestors $name $list
    foreach ancestor $list {
      dict lappend below $ancestor $name
    }
  }
  set order [lsort -integer -index 1 [lmap name [dict keys $groups] {list $name [llength [dict get $ancestors $name]]}]]
  set added [dict create]
  set delayed 0
  set capped 0
  foreach entry $order {
    set name [lindex $entry 0]
    set upstream 0.0
    foreach ancestor [dict get $ancestors $name] {
      if { [dict exists $added $ancestor] } {
        set upstream [expr {$upstream + [dict get $added $ancestor]}]
      }
    }
    set amount [expr {[dict get $need $name] - $upstream}]
    if { [dict exists $below $name] } {
      foreach other [dict get $below $name] {
        set other_amount [expr {[dict get $need $other] - $upstream}]
        if { $other_amount < $amount } {
          set amount $other_amount
          incr capped
        }
      }
    }
    set inst [$balance_block findInst $name]
    set count 0
    if { $amount >= $tolerance / 2 } {
      set count [expr {int(round($amount / $::balance_buffer_delay))}]
    }
    if { $count > 0 } {
      set input [balance_clock_input $inst]
      lassign [balance_location $input] x y
      for {set index 0} {$index < $count} {incr index} {
        balance_delay $input $x $y $::env(BALANCE_DELAY_BUFFER)
      }
      dict set added $name [expr {$count * $::balance_buffer_delay}]
      # Only a group that nothing above it moved measures the delay buffer in the next round
      if { $upstream == 0.0 } {
        dict set ::balance_delayed $name [list [expr {-[dict get $need $name]}] $count]
      }
      incr delayed
      puts [format "balance_clock: leaf %s %+.1f ps (%.1f ps above it), %d delay buffers" $name \
        [expr {-[dict get $need $name] * 1e12}] [expr {$upstream * 1e12}] $count]
    }
    # A group held back less than its own registers need, for a group below it, hands its registers to a
    # delay chain of their own on its output
    set rest [expr {[dict get $need $name] - $upstream - $count * $::balance_buffer_delay}]
    set split [expr {int(round($rest / $::balance_buffer_delay))}]
    if { [dict exists $below $name] && $rest >= $tolerance / 2 && $split > 0 } {
      balance_split $inst $split
      incr delayed
      puts [format "balance_clock: leaf %s registers %+.1f ps behind a chain of %d delay buffers of their own" \
        $name [expr {-$rest * 1e12}] $split]
    }
  }
  puts [format "balance_clock: leaf round, register mean %.1f ps, target %.1f ps, worst group %.1f ps off, %d delayed, %d held to a group below" \
    [expr {$mean * 1e12}] [expr {$target * 1e12}] [expr {$worst * 1e12}] $delayed $capped]
  return [list $delayed $mean $target]
}

# Clock gates follow the mean as it moves. The leaves are then held to the latest leaf found before their
# first round, since each delay buffer raises the mean and would make the others early in turn.
proc balance_clock { clock } {
  for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
    lassign [balance_round $clock gate [expr {$::env(BALANCE_TOLERANCE_PS) * 1e-12}] \
      $::env(BALANCE_TAP_LIMIT_UM) ""] changes mean
    if { $changes == 0 } {
      break
    }
  }
  set target latest
  for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
    lassign [balance_round $clock leaf [expr {$::env(BALANCE_LEAF_TOLERANCE_PS) * 1e-12}] \
      $::env(BALANCE_TAP_LIMIT_UM) $target] changes mean target
    if { $changes == 0 } {
      break
    }
  }
}
