# Routed-database ECO
#
# Repairs the timing misses of a routed database and routes only what the repair changed. With ECO_ROUTE = 0 it
# stops after the repair and legalization and writes the placement as 5_4_eco.odb, for a route from the start
# (the top's flow); nothing is routed here then.
# ECO_SPEF_DIR, when set, names a folder with SS.spef and FF.spef from the sign-off extraction of the same
# routed database; the repair then sees the parasitics that sign-off times with. Without it, the flow's own
# extraction serves both corners. ECO_EDITS_TCL, when set, is sourced before the repair: a level's own
# edits, such as clock-net changes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set block [ord::get_db_block]
# The flow's own steps each set the platform's and the design's dont-use list; without it the first ECO of
# run top 8 repaired hold with 1,245 HB4xp67 delay cells, one of which then took 290 ps on a routed net.
set_dont_use $::env(DONT_USE_CELLS)

# Write the SDC, without the design's slew limit that eco_drive.tcl set for its rounds and then lifted
proc eco_write_sdc { path } {
  write_sdc -no_timestamp $path
  if { ![info exists ::eco_drive_design_limit] } {
    return
  }
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept [lsearch -all -inline -not -regexp $lines {^set_max_transition \S+ \[current_design\]$}]
  if { [llength $kept] != [llength $lines] - 1 } {
    error "eco: $path should hold one design slew limit, found [expr {[llength $lines] - [llength $kept]}]"
  }
  set stream [open $path w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
}

# Parasitics
proc eco_read_parasitics { } {
  if { [info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne "" } {
    foreach {corner name} {slow SS fast FF} {
      set spef [file join $::env(ECO_SPEF_DIR) $name.spef]
      if { ![file exists $spef] } {
        error "eco: $spef is missing"
      }
      read_spef -corner $corner $spef
    }
    puts "eco: parasitics from $::env(ECO_SPEF_DIR)"
  } else {
    set spef [file join $::env(RESULTS_DIR) 5_route_pre_eco.spef]
    if { ![file exists $spef] } {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $spef
    }
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    puts "eco: parasitics from the flow's extraction"
  }
}
eco_read_parasitics

# find_timing_paths gives the worst path of each path group, so the worst of them is taken.
proc eco_worst { corner kind } {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -corner $corner] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    error "eco: no $kind path at the $corner corner"
  }
  return $worst
}

# Slack in the SDC's unit, ps
proc eco_report { when } {
  foreach corner {slow fast} {
    set misses [llength [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                           -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "eco: %s, %s corner: worst setup slack %.2f ps, worst hold slack %.2f ps, %d hold endpoints below 0" \
            $when $corner [eco_worst $corner max] [eco_worst $corner min] $misses]
  }
  report_check_types -max_slew -max_capacitance -violators
}
eco_report before

# Record every net with its terminals, to find the nets that the repair changes
proc net_terminals { block } {
  set terminals [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set terminals [$net getName] [lsort $names]
  }
  return $terminals
}
set before [net_terminals $block]

# Record every cell's master, to find the cells that the repair adds or resizes
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Fillers come out first, so that resized and new cells find room next to their old places.
remove_fillers
global_route -start_incremental

# A repair that stops is reported and the round goes on with what it has done: the third round of run top 8
# stopped in setup repair on a net that an earlier round had added, whose global route reached 1 of its 52 pins
# (RSZ-0074). Sign-off judges the result either way.
proc eco_repair { args } {
  if { [catch { repair_timing {*}$args } message] } {
    puts "eco: repair_timing $args stopped: $message"
  }
}

if { [info exists ::env(ECO_EDITS_TCL)] && $::env(ECO_EDITS_TCL) ne "" } {
  source $::env(ECO_EDITS_TCL)
}

# Port budgets count from the mean clock arrival at the port registers, which the clock edits of this and earlier
# rounds move, so the level's SDC is read again on the present tree, as after the clock tree step. The written
# 5_route.sdc holds the arrivals of the tree step: in the second ECO of run top 8 it gave m_axis_tready 30 ps
# more than sign-off did.
if { [info exists ::env(FLOW_SDC_FILE)] } {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC_FILE)
  eco_report "after the SDC is read on the present tree"
}

# Hold checks of named library cells raised to sign-off's largest factor
# ECO_HOLD_CHECK_DERATES holds pairs of a library cell pattern and a factor. The session times slow and fast at
# once, and one derate serves both corners, so the factor is the largest that sign-off takes at any corner: a
# check is then repaired to that corner's figure, and over-repaired at the others.
if { [info exists ::env(ECO_HOLD_CHECK_DERATES)] && $::env(ECO_HOLD_CHECK_DERATES) ne "" } {
  foreach {pattern factor} $::env(ECO_HOLD_CHECK_DERATES) {
    set cells [get_lib_cells -quiet $pattern]
    if { [llength $cells] == 0 } {
      error "eco: ECO_HOLD_CHECK_DERATES names $pattern, which matches no library cell"
    }
    set_timing_derate -early $factor -cell_check $cells
    puts "eco: hold checks of $pattern raised by $factor"
  }
  eco_report "after the hold checks are raised"
}

# Wire estimate for the nets that the repair creates or changes
# The placement estimate is set on every net, and the extraction is then read again over it, so that a net that
# the repair creates or changes is estimated from its placement, where it would otherwise carry no wire at all
# (EST-0027): in run top 18 a BUFx2 that the final round inserted drove 132 um to a tile input at 323 ps once
# routed, and in run top 19 four BUFx2 that it inserted on long wires of a scan input path took setup at SS from
# +20.5 ps on the round's figures to -127.7 ps at sign-off. Rerun on the same database with the estimate (trials,
# not routed), the round chose BUFx3 to BUFx6f for those buffers and read -2.8 ps on that path; without the
# long-wire buffers, as now, it added no cell and read +21.2 ps. It is done here, after the fillers are removed,
# the incremental route is opened and the level's edits are made, because each of them changes the database
# behind the estimate and repair_design then stops on EST-0104 ("inconsistent parasitics state"): trials on run
# top 19's first route (after the clock edits) and on its final database (after the fillers, which the final
# stage had joined to the supplies) stopped so.
estimate_parasitics -placement
eco_read_parasitics

# Slew and capacitance first, then setup, then hold at both corners
# The hold repair keeps ECO_HOLD_SETUP_PS of setup slack where that is set: its new nets carry no wire in
# this session, and in the first ECO of run top 8 a hold buffer that left 4 ps of setup here cost 190 ps once
# routed.
repair_design_helper
if { [info exists ::env(ECO_DRIVE_ROUNDS)] && $::env(ECO_DRIVE_ROUNDS) > 0 } {
  source [file join $::env(FLOW_SCRIPTS_DIR) eco_drive.tcl]
}
# ECO_SETUP_MARGIN_PS and ECO_HOLD_MARGIN_PS, where set, take the place of the flow's margins here: a new
# net has no wire in this session, and after the second ECO of run top 8 sign-off read 43 ps less setup and
# 11 ps less hold than this session had left.
set ::eco_hold_margin $::env(HOLD_SLACK_MARGIN)
if { [info exists ::env(ECO_HOLD_MARGIN_PS)] } {
  set ::eco_hold_margin $::env(ECO_HOLD_MARGIN_PS)
}
if { [info exists ::env(ECO_SETUP_MARGIN_PS)] } {
  # No new buffers here: rebuffering needs global routes of the nets that earlier rounds added, and stopped on
  # one (RSZ-0074) in the third round of run top 8.
  eco_repair -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffering -repair_tns 100 -verbose
} else {
  repair_timing_helper -setup
}
# With SCAN_HOLD_MARGIN_PS set below the round's hold margin, every endpoint is first repaired to that margin,
# and then every endpoint but the scan inputs to the round's margin, as in the flow's own repairs
# (flow/scripts/scan_hold_margin.tcl); the mending rounds then take the scan inputs out too.
set scan_hold_pins {}
if { [info exists ::env(SCAN_HOLD_MARGIN_PS)] && $::env(SCAN_HOLD_MARGIN_PS) ne ""
     && $::env(SCAN_HOLD_MARGIN_PS) < $::eco_hold_margin } {
  source [file join $::env(FLOW_SCRIPTS_DIR) scan_hold_margin.tcl]
  puts "eco: hold of every endpoint to $::env(SCAN_HOLD_MARGIN_PS) ps first"
  set setup_keep [expr {[info exists ::env(ECO_HOLD_SETUP_PS)] ? $::env(ECO_HOLD_SETUP_PS) : 0}]
  eco_repair -hold -setup_margin $setup_keep -hold_margin $::env(SCAN_HOLD_MARGIN_PS) -verbose
  set scan_hold_pins [scan_hold_si_pins]
  puts "eco: hold of every endpoint but [llength $scan_hold_pins] SI pins to $::eco_hold_margin ps"
  set_false_path -hold -to $scan_hold_pins
}
if { [info exists ::env(ECO_HOLD_SETUP_PS)] } {
  eco_repair -hold -setup_margin $::env(ECO_HOLD_SETUP_PS) -hold_margin $::eco_hold_margin -verbose
} else {
  repair_timing_helper -hold
}
if { [info exists ::env(ECO_HOLD_ROUNDS)] && $::env(ECO_HOLD_ROUNDS) > 0 } {
  source [file join $::env(FLOW_SCRIPTS_DIR) eco_hold_mend.tcl]
}
if { [llength $scan_hold_pins] > 0 } {
  unset_path_exceptions -hold -to $scan_hold_pins
}
eco_report "after repair, on the parasitics read and estimates for changed nets"

# Lock every cell that the repair left alone, so that legalization moves only new and resized cells
# An earlier run without the lock let detailed_placement move thousands of untouched cells, and the
# router then had 3,085 nets to route again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr added
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr resized
  }
}
puts "eco: $added cells added, $resized cells resized"
puts "eco: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] not locked (new, resized, fixed or firm)"

# Legalize with a reach past a macro
# Hold repair puts some buffers over a hardened block, more than the legalizer's default 27 um from a row:
# six of them stopped the first ECO of run top 9 (DPL-0036). The cells that move more than 20 um are listed.
set origins [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    dict set origins [$inst getName] [$inst getLocation]
  }
}
detailed_placement -max_displacement {150 150}
set dbu [$block getDbUnitsPerMicron]
dict for {name origin} $origins {
  lassign $origin x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if { $distance > 20 } {
    puts [format "eco: %s moved %.1f um in legalization" $name $distance]
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

set changed [expr {$added + $resized}]
set route_here [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) != 0}]
file delete -force [file join $::env(RESULTS_DIR) eco_unchanged]
if { !$route_here } {
  # Join the new cells to the supplies here, since no fill step follows that would.
  global_connect
  orfs_write_db [file join $::env(RESULTS_DIR) 5_4_eco.odb]
  eco_write_sdc [file join $::env(RESULTS_DIR) 5_4_eco.sdc]
  puts "eco: written 5_4_eco.odb, not routed"
} elseif { $changed == 0 } {
  # Nothing to route: the input stands as the result, and the flow need not finish again.
  file copy -force [file join $::env(RESULTS_DIR) 5_route_pre_eco.odb] [file join $::env(RESULTS_DIR) 5_route.odb]
  eco_write_sdc [file join $::env(RESULTS_DIR) 5_route.sdc]
  set stream [open [file join $::env(RESULTS_DIR) eco_unchanged] w]
  puts $stream "no cell added or resized"
  close $stream
  puts "eco: no cell added or resized; 5_route.odb is the input"
} else {
  # Take the wires off every net whose terminals changed or moved
  set after [net_terminals $block]
  set touched 0
  dict for {name terminals} $after {
    if { ![dict exists $before $name] || [dict get $before $name] ne $terminals } {
      set net [$block findNet $name]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "eco: $touched nets to route again"

  # Take the wires off every other signal net too, where the round routes afresh on the kept guides
  # The incremental route of run top 15's slew round worked over the whole die and stalled at 62 violations,
  # while a route of every net on its global route has converged to none in each run of the top.
  if { [info exists ::env(ECO_ROUTE_FRESH)] && $::env(ECO_ROUTE_FRESH) } {
    set cleared 0
    foreach net [$block getNets] {
      if { [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: wires of $cleared more nets taken off, every net is routed on its guides"
  }

  # Route the changed nets and fill the rows again
  # The router can stop on a pin without an access point (DRT-1231) on a cell that the legalization left beside a
  # new one (run top 11: u_collector/slot_written_q[444]/SE, ten minutes in). The pin is read from the log, the
  # wires of every net on its cell are taken off, and the router runs again, at most ECO_ROUTE_TRIES times.
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set route_try 1
  while { [catch {
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_eco_drc.rpt] -droute_end_iter 64 -verbose 1
  } message] } {
    set pins {}
    after 2000
    if { [file exists $log_file] } {
      set stream [open $log_file]
      set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
      close $stream
    }
    set tries [expr {[info exists ::env(ECO_ROUTE_TRIES)] ? $::env(ECO_ROUTE_TRIES) : 1}]
    if { [llength $pins] == 0 || $route_try >= $tries } {
      error "eco: detailed_route stopped in try $route_try: $message"
    }
    # The log writes the cell's name as the database holds it, with its brackets escaped
    set pin_name [lindex $pins end]
    set cut [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if { $inst eq "NULL" } {
      error "eco: detailed_route stopped on $pin_name, whose cell is not found"
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    incr route_try
    puts "eco: detailed_route stopped on $pin_name; wires of $cleared nets on its cell taken off, try $route_try"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  orfs_write_db [file join $::env(RESULTS_DIR) 5_route.odb]
  eco_write_sdc [file join $::env(RESULTS_DIR) 5_route.sdc]
  puts "eco: written"
}
