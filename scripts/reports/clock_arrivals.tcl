# Clock arrival at every register, SRAM and tile clock pin of a placed or routed top, at SS

# Usage: ARRIVALS_DB=6_final.odb ARRIVALS_SDC=6_final.sdc ARRIVALS_OUT=FILE \
#          [ARRIVALS_SPEF=SS.spef | ARRIVALS_WIRE="RES CAP" | ARRIVALS_WIRE=M5] \
#          ARRIVALS_MACRO_LIBS="tile_slow.lib fakeram.lib" openroad -no_init -exit clock_arrivals.tcl
# With ARRIVALS_SPEF the arrivals come from that extraction; with ARRIVALS_WIRE they come from the placement
# estimate with that clock wire resistance and capacitance per um (kohm, fF) or that layer's values.
# scripts/reports/clock_fit.py compares two such files. Each line gives the instance, its master, the
# nearest clock gate upstream (or port:NAME) and the latest rising arrival in ps.
# The run fails when an input is missing, the SDC defines no clock or no clock pin has an arrival.
source [file join [file dirname [info script]] .. .. flow scripts corner_libs.tcl]
foreach name {ARRIVALS_DB ARRIVALS_SDC ARRIVALS_OUT ARRIVALS_MACRO_LIBS} {
  if {![info exists ::env($name)]} {
    puts "clock_arrivals: FAIL, $name is not set"
    exit 1
  }
}
read_kit_corner SS
foreach lib $::env(ARRIVALS_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVALS_DB)
read_sdc $::env(ARRIVALS_SDC)
if {[llength [all_clocks]] == 0} {
  puts "clock_arrivals: FAIL, the SDC defines no clock"
  exit 1
}
set_propagated_clock [all_clocks]
if {[info exists ::env(ARRIVALS_SPEF)]} {
  if {![file exists $::env(ARRIVALS_SPEF)]} {
    puts "clock_arrivals: FAIL, $::env(ARRIVALS_SPEF) is missing"
    exit 1
  }
  read_spef $::env(ARRIVALS_SPEF)
} elseif {[info exists ::env(ARRIVALS_WIRE)]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[llength $::env(ARRIVALS_WIRE)] == 1} {
    set_wire_rc -clock -layer $::env(ARRIVALS_WIRE)
  } else {
    lassign $::env(ARRIVALS_WIRE) res cap
    set_wire_rc -clock -resistance $res -capacitance $cap
  }
  estimate_parasitics -placement
} else {
  puts "clock_arrivals: FAIL, neither ARRIVALS_SPEF nor ARRIVALS_WIRE is set"
  exit 1
}

set block [ord::get_db_block]
# The timing graph and its arrivals are built on demand: a slack query comes first, since a property query
# on an unbuilt graph crashes.
sta::worst_slack_cmd max

proc driver_of { iterm } {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Nearest clock gate upstream of a clock pin, through buffers and inverters
proc clock_domain { iterm } {
  while {1} {
    set driver [driver_of $iterm]
    if {$driver eq ""} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        return "port:[[lindex [$net getBTerms] 0] getName]"
      }
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return "cell:[$driver getName]"
    }
    set iterm [$driver findITerm A]
  }
}

set out [open $::env(ARRIVALS_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    set pin CLK
  } elseif {[string match fakeram* $master]} {
    set pin clk
  } elseif {$master eq "bc7e_tile"} {
    set pin core_clk
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set arrival [get_property [get_pins -quiet "[$inst getName]/$pin"] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  puts $out [format "%s %s %s %.2f" [$inst getName] $master [clock_domain $iterm] $arrival]
  incr count
}
close $out
if {$count == 0} {
  puts "clock_arrivals: FAIL, no clock pin has an arrival"
  exit 1
}
puts "clock_arrivals: $count clock pins written to $::env(ARRIVALS_OUT)"
