# Flat timing, one mode and corner

# Usage: FLAT_MODE=func|shift FLAT_CORNER=slow|fast FLAT_DIR=dir FLAT_TOP_NETLIST=top.v FLAT_TILE_NETLIST=tile.v
#   FLAT_TOP_SPEF=top.spef FLAT_TILE_SPEF=tile.spef sta -no_splash -exit flat_timing.tcl
# run.tcl sets these for each mode and corner. FLAT_UNANNOTATED_LIMIT (10) bounds both the loaded drivers without
# parasitics and the SPEF warnings, and FLAT_NO_SPEF=1 runs without parasitics for development only.
# Exit status: 0 met, 1 missed, 2 could not run.
set started [clock milliseconds]
set step_started $started
set figures [dict create status ERROR]

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  stop "$name is not set"
}

proc progress { text } {
  set now [clock milliseconds]
  puts [format "flat_timing: %-48s %7.1f s" $text [expr { ($now - $::step_started) / 1000.0 }]]
  set ::step_started $now
}

proc write_figures { } {
  if { ![info exists ::out_dir] } {
    return
  }
  dict set ::figures seconds [format %.0f [expr { ([clock milliseconds] - $::started) / 1000.0 }]]
  set channel [open [file join $::out_dir figures.txt] w]
  dict for {key value} $::figures {
    puts $channel "$key $value"
  }
  close $channel
}

proc stop { text } {
  puts "flat_timing: ERROR, $text"
  dict set ::figures status ERROR
  dict set ::figures reason [string map {"\n" " "} $text]
  write_figures
  exit 2
}

proc require_file { path } {
  if { ![file readable $path] } {
    stop "cannot read $path"
  }
}

# Runs a command at the global level and returns its messages, which are printed unless echo is 0.
# A command that fails stops the run.
proc capture { command {echo 1} } {
  sta::redirect_string_begin
  set code [catch { uplevel #0 $command } result]
  set text [sta::redirect_string_end]
  if { $echo || $code == 1 } {
    puts -nonewline $text
  }
  if { $code == 1 } {
    stop "[lindex $command 0] failed: $result"
  }
  return $text
}

proc ps { value } {
  if { ![string is double -strict $value] } {
    return $value
  }
  return [format %.1f $value]
}

proc pin_slack { pin min_max } {
  set slack [get_property $pin slack_$min_max]
  if { ![string is double -strict $slack] || abs($slack) > 1e9 } {
    return ""
  }
  return $slack
}

# Check the settings and inputs
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out_dir [setting FLAT_DIR]
file mkdir $out_dir
set root [file normalize [file join [file dirname [info script]] .. ..]]
set sdc_file [setting FLAT_SDC [file join $root constraints bc7e_top_$mode.sdc]]
set top_netlist [setting FLAT_TOP_NETLIST]
set tile_netlist [setting FLAT_TILE_NETLIST]
set without_spef [expr { [setting FLAT_NO_SPEF 0] eq "1" }]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
dict set figures mode $mode
dict set figures corner $corner
if { [dict exists {slow SS fast FF} $corner] } {
  set kit_corner [dict get {slow SS fast FF} $corner]
} else {
  stop "FLAT_CORNER must be slow or fast, not $corner"
}
foreach path [list $sdc_file $top_netlist $tile_netlist] {
  require_file $path
}
if { $without_spef } {
  puts "flat_timing: ************************************************************"
  puts "flat_timing: DEVELOPMENT RUN WITHOUT SPEF. Every net has zero wire delay."
  puts "flat_timing: No figure of this run is a timing result."
  puts "flat_timing: ************************************************************"
  dict set figures parasitics none
} else {
  set top_spef [setting FLAT_TOP_SPEF]
  set tile_spef [setting FLAT_TILE_SPEF]
  require_file $top_spef
  require_file $tile_spef
  dict set figures parasitics spef
}
puts "flat_timing: mode $mode, corner $corner ($kit_corner), constraints $sdc_file"

# Read the kit's libraries of the corner, then the SRAM
# The kit's libraries go first, so that the session's units are theirs (ps, fF), as the SDC expects.
set lib_dir [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${kit_corner}_nldm_220123.lib] {
    require_file $lib_dir/asap7sc7p5t_$file
    capture [list read_liberty $lib_dir/asap7sc7p5t_$file] 0
  }
}
require_file $lib_dir/fakeram_256x128.lib
capture [list read_liberty $lib_dir/fakeram_256x128.lib]
progress "read Liberty"

# Read both netlists and link the top
# The tile's module takes the place of its macro, so the tile is timed flat.
capture [list read_verilog $top_netlist]
capture [list read_verilog $tile_netlist]
set messages [capture {link_design bc7e_top}]
if { [regexp -line {^Warning.*not found.*$} $messages line] } {
  stop "the netlists do not link: $line"
}
set tiles {}
foreach cell [get_cells -quiet *] {
  if { [get_property $cell ref_name] eq "bc7e_tile" } {
    if { ![get_property $cell is_hierarchical] } {
      stop "[get_full_name $cell] is linked as a black box, not as the tile's netlist"
    }
    lappend tiles [get_full_name $cell]
  }
}
if { [llength $tiles] == 0 } {
  stop "$top_netlist has no instance of bc7e_tile"
}
set tiles [lsort -dictionary $tiles]
dict set figures tiles [llength $tiles]
dict set figures cells [sta::network_leaf_instance_count]
progress "linked [sta::network_leaf_instance_count] cells, [llength $tiles] tiles"

# Read the parasitics, the top's first
# read_spef on the top replaces every network of the nets that it names, so a tile's SPEF read before it
# would lose the tile's side of each boundary net. With -path, a tile's port nets join the top's networks.
set spef_warnings {}
if { !$without_spef } {
  set messages [capture [list read_spef $top_spef] 0]
  lappend spef_warnings {*}[regexp -all -inline -line {^Warning.*$} $messages]
  progress "read top SPEF"
  foreach tile $tiles {
    set messages [capture [list read_spef -path $tile $tile_spef] 0]
    lappend spef_warnings {*}[regexp -all -inline -line {^Warning.*$} $messages]
    progress "read tile SPEF for $tile"
  }
}
dict set figures spef_warnings [llength $spef_warnings]
foreach line [lrange $spef_warnings 0 9] {
  puts $line
}
if { [llength $spef_warnings] > $unannotated_limit } {
  stop "[llength $spef_warnings] SPEF warnings, more than $unannotated_limit"
}

# Check the annotation before any timing
# Drivers without a load need no parasitics and are not counted.
if { $without_spef } {
  puts "flat_timing: parasitic annotation not checked, no SPEF was read"
  dict set figures unannotated -
} else {
  set annotation [capture {report_parasitic_annotation -report_unannotated} 0]
  set counts [regexp -all -inline -line {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $annotation]
  if { [llength $counts] != 6 } {
    stop "report_parasitic_annotation gave no counts"
  }
  set channel [open [file join $out_dir unannotated.rpt] w]
  puts -nonewline $channel $annotation
  close $channel
  set loaded {}
  foreach line [split $annotation "\n"] {
    if { ![regexp {^ (\S+)$} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" || [llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1 } {
      lappend loaded $name
    }
    if { [llength $loaded] > $unannotated_limit } {
      break
    }
  }
  set count [expr { [llength $loaded] > $unannotated_limit ? ">$unannotated_limit" : [llength $loaded] }]
  dict set figures unannotated $count
  puts "flat_timing: [lindex $counts 1] unannotated and [lindex $counts 4] partially unannotated drivers,\
    $count of them with loads (limit $unannotated_limit), list in unannotated.rpt"
  if { [llength $loaded] > $unannotated_limit } {
    stop "more than $unannotated_limit loaded drivers lack parasitics, first [lindex $loaded 0]"
  }
}
progress "checked annotation"

# Clock gates in shift mode
# scan_en holds every clock gate's SE at 1 while shifting, and OpenSTA then passes no rising edge through
# the ICG cell, so the registers behind clock gates would go untimed in this mode. The session holds each
# ICG's SE at 0 instead, with ENA free: the gate then passes the clock with the same CLK to GCLK delay, as
# it does while shifting, and the scan flops' own SE stays at 1.
proc flat_open_clock_gates { } {
  set pins {}
  foreach cell [get_cells -hierarchical -quiet *] {
    if { [string match ICG* [get_property $cell ref_name]] } {
      lappend pins [get_pins [get_full_name $cell]/SE]
    }
  }
  if { [llength $pins] == 0 } {
    stop "no ICG cell was found to open for shift mode"
  }
  set_case_analysis 0 $pins
  set ::clock_gates_opened [llength $pins]
  dict set ::figures clock_gates_opened [llength $pins]
  puts "flat_timing: SE held at 0 on [llength $pins] clock gates, so that their registers are timed in shift mode"
}

# Port budgets count from the register nearest the mean clock arrival at the top's own registers
# The SDC takes its port references from at_mean_arrival, which in the view-based top (an OpenROAD session
# with the tiles and the SRAMs as blocks) averages over the top's own registers alone. Here every tile is
# flat, so the same call would average over the tiles' registers too, which are many and clocked earlier
# than the top's, and every port budget would move. flat_port_reference keeps the view-based definition:
# the rising-edge registers of the clock outside the tiles and the SRAMs, each at the midpoint of its early
# and late arrival, and the one nearest their mean.
proc flat_port_reference { clock_name } {
  if { $::mode eq "shift" && ![info exists ::clock_gates_opened] } {
    flat_open_clock_gates
  }
  foreach clock [all_clocks] {
    if { ![get_property $clock is_propagated] } {
      set_propagated_clock $clock
    }
  }
  sta::worst_slack_cmd max
  set all_times {}
  set top_pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref_name [get_property $cell ref_name]
    if { [string match ICG* $ref_name] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] \
        || abs($early) > 1e9 || abs($late) > 1e9 } {
      continue
    }
    set time [expr { ($early + $late) / 2.0 }]
    lappend all_times $time
    if { [lindex [split [get_full_name $pin] /] 0] in $::tiles || $ref_name eq "fakeram_256x128" } {
      continue
    }
    lappend top_pins [list $pin $time]
  }
  if { [llength $top_pins] == 0 } {
    stop "no register of the top is clocked by $clock_name, so its ports have no reference"
  }
  set top_mean [expr { [tcl::mathop::+ {*}[lmap item $top_pins { lindex $item 1 }]] / [llength $top_pins] }]
  set all_mean [expr { [tcl::mathop::+ {*}$all_times] / [llength $all_times] }]
  set best ""
  foreach item [lsort -dictionary -index 0 [lmap item $top_pins { list [get_full_name [lindex $item 0]] {*}$item }]] {
    lassign $item name pin time
    if { $best eq "" || abs($time - $top_mean) < $best_off } {
      set best $pin
      set best_off [expr { abs($time - $top_mean) }]
    }
  }
  dict set ::figures port_reference_$clock_name [get_full_name $best]
  dict set ::figures port_mean_top_$clock_name [ps $top_mean]
  dict set ::figures port_mean_all_$clock_name [ps $all_mean]
  puts "flat_timing: $clock_name ports count from [get_full_name $best], mean arrival [ps $top_mean] ps over\
    [llength $top_pins] top registers ([ps $all_mean] ps over all [llength $all_times])"
  return [list -clock $clock_name -reference_pin $best]
}

# Read the constraints with the clock tree built
# The port budgets then count from the propagated clock arrival at the registers.
set ::clock_tree_built 1
set source [open $sdc_file]
set sdc_text [read $source]
close $source
set calls [regsub -all {\[at_mean_arrival } $sdc_text {[flat_port_reference } sdc_text]
if { $calls == 0 } {
  stop "$sdc_file has no at_mean_arrival, so the port references could not be set as in the view-based top"
}
set flat_sdc_file [file join $out_dir flat_constraints.sdc]
set channel [open $flat_sdc_file w]
puts -nonewline $channel $sdc_text
close $channel
dict set figures port_reference_calls $calls
set messages [capture [list read_sdc $flat_sdc_file]]
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    set_propagated_clock $clock
  }
}
dict set figures sdc_warnings [regexp -all -line {^Warning} $messages]
progress "read constraints"

# Time the design
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
progress "timed"
foreach {check slack} [list setup $setup_wns hold $hold_wns] {
  if { ![string is double -strict $slack] || abs($slack) > 1e9 } {
    stop "no constrained $check path was found"
  }
}
dict set figures setup_wns [ps $setup_wns]
dict set figures setup_tns [ps [total_negative_slack -max]]
dict set figures setup_failing [sta::endpoint_violation_count max]
dict set figures hold_wns [ps $hold_wns]
dict set figures hold_tns [ps [total_negative_slack -min]]
dict set figures hold_failing [sta::endpoint_violation_count min]
puts "flat_timing: setup WNS [ps $setup_wns] ps, TNS [dict get $figures setup_tns] ps,\
  [dict get $figures setup_failing] endpoints failing"
puts "flat_timing: hold WNS [ps $hold_wns] ps, TNS [dict get $figures hold_tns] ps,\
  [dict get $figures hold_failing] endpoints failing"

# Report the worst paths
set fields {slew cap input_pin net fanout}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields $fields -digits 1 \
  > [file join $out_dir setup.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields $fields -digits 1 \
  > [file join $out_dir hold.rpt]
progress "reported worst paths"

# Check the slew limits across the levels
# Each level's sign-off checks slew on its own side of the tile pins only, so a long top net into a tile input
# shows here alone (run top 15: 729 pins over 320 ps at SS, 723 of them the first cell behind a tile input).
set slew_text [capture {report_check_types -max_slew -violators} 0]
set channel [open [file join $out_dir slew.rpt] w]
puts -nonewline $channel $slew_text
close $channel
set slew_failing [regexp -all -line {\(VIOLATED\)\s*$} $slew_text]
if { $slew_failing != [sta::max_slew_violation_count] } {
  stop "slew report lists $slew_failing pins over their limit, the count gives [sta::max_slew_violation_count]"
}
set slew_worst 0.0
foreach {line slack} [regexp -all -inline -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)\s*$} $slew_text] {
  set slew_worst [expr { min($slew_worst, $slack) }]
}
dict set figures slew_failing $slew_failing
dict set figures slew_worst [ps $slew_worst]
puts "flat_timing: $slew_failing pins over their slew limit, worst by [ps [expr { -$slew_worst }]] ps"

# Find the boundary pins of every tile
# Each tile input is measured at the tile's own leaf loads and each output at the top's leaf loads, so that
# only paths across that pin count. The clock pin carries no data path.
set boundary_in {}
set boundary_out {}
foreach tile $tiles {
  dict set boundary_loads "$tile in" {}
  dict set boundary_loads "$tile out" {}
  foreach pin [get_pins -quiet $tile/*] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if { $port eq "core_clk" } {
      continue
    }
    if { $direction eq "input" } {
      lappend boundary_in $pin
      set nets [get_nets -quiet $tile/$port]
      set side in
    } else {
      lappend boundary_out $pin
      set nets [get_nets -quiet -of_objects $pin]
      set side out
    }
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net] {
        if { ![get_property $load is_hierarchical] && [get_property $load direction] eq "input" } {
          dict lappend boundary_loads "$tile $side" $load
        }
      }
    }
  }
}

# Report the worst paths across the boundary
set channel [open [file join $out_dir boundary.rpt] w]
foreach {side pins} [list in $boundary_in out $boundary_out] {
  foreach check {setup hold} {
    set min_max [dict get {setup max hold min} $check]
    set text [capture [list report_checks -through $pins -path_delay $min_max -group_path_count 5 \
      -endpoint_path_count 1 -format full_clock_expanded -fields $fields -digits 1] 0]
    puts $channel "Worst $check paths [dict get {in into out {out of}} $side] the tiles\n"
    puts $channel $text
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if { [llength $slacks] } {
      set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
      dict set figures boundary_${side}_$check [ps $worst]
    } elseif { [string match "*No paths found*" $text] } {
      dict set figures boundary_${side}_$check -
    } else {
      stop "no slack in the report of $check paths across the boundary"
    }
  }
}
close $channel
progress "reported boundary paths"

# Tabulate each tile's boundary slack and clock arrival
# Clock arrival is the late rising arrival at the register clock pins of core_clk, for the tile's own
# registers, the top's registers and the SRAMs.
set table [open [file join $out_dir tiles.rpt] w]
puts $table "Boundary slack by tile, ps, mode $mode, corner $corner"
puts $table [format "%-8s %12s %12s %12s %12s" tile "in setup" "in hold" "out setup" "out hold"]
foreach tile $tiles {
  set row [list $tile]
  foreach side {in out} {
    foreach check {max min} {
      set worst ""
      foreach load [dict get $boundary_loads "$tile $side"] {
        set slack [pin_slack $load $check]
        if { $slack ne "" && ($worst eq "" || $slack < $worst) } {
          set worst $slack
        }
      }
      lappend row [expr { $worst eq "" ? "-" : [ps $worst] }]
    }
  }
  puts $table [format "%-8s %12s %12s %12s %12s" {*}$row]
}
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e9 } {
    continue
  }
  set group [lindex [split [get_full_name $pin] /] 0]
  if { $group ni $tiles } {
    set group [expr { [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128" ? "sram" : "top" }]
  }
  dict lappend arrivals $group $arrival
}
puts $table "\nLate core_clk arrival at the register clock pins, ps"
puts $table [format "%-8s %8s %8s %8s %8s" group pins min mean max]
foreach group [lsort -dictionary [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts $table [format "%-8s %8d %8.1f %8.1f %8.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
    $mean [tcl::mathfunc::max {*}$values]]
  if { $group eq "top" } {
    dict set figures top_clock_mean [ps $mean]
  } elseif { $group ne "sram" } {
    lappend tile_means $mean
  }
}
close $table
if { [info exists tile_means] } {
  dict set figures tile_clock_mean [ps [expr { [tcl::mathop::+ {*}$tile_means] / [llength $tile_means] }]]
}
progress "tabulated tiles and clock arrival"

# Judge the run
set memory ""
catch {
  set channel [open /proc/self/status]
  regexp -line {^VmHWM:\s+(\d+)} [read $channel] -> memory
  close $channel
}
dict set figures peak_gb [expr { $memory eq "" ? "-" : [format %.1f [expr { $memory / 1048576.0 }]] }]
if { $without_spef } {
  dict set figures status "NO SPEF"
  write_figures
  puts "flat_timing: NO SPEF, development run, no verdict"
  exit 2
}
if { $setup_wns < 0 || $hold_wns < 0 || $slew_failing > 0 } {
  dict set figures status FAIL
  write_figures
  puts "flat_timing: FAIL, setup WNS [ps $setup_wns] ps, hold WNS [ps $hold_wns] ps, $slew_failing slew misses"
  exit 1
}
dict set figures status PASS
write_figures
puts "flat_timing: PASS"
