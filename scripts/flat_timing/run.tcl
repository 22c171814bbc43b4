# Flat timing of the top, every mode and corner

# Usage: tclsh run.tcl -top_netlist top.v -top_spef top.spef -tile_netlist tile.v -tile_spef tile.spef -out dir
#   [-modes {func shift}] [-corners {slow fast}] [-unannotated_limit 10] [-report_only] [-no_spef]
# CORNER in a SPEF path stands for SS or FF, so that each corner can take its own extraction.
# Runs flat_timing.tcl in one sta session for each mode and corner, one after the other, and writes
# dir/summary.txt. Exit status: 0 when every session met timing, 1 when one missed (0 with -report_only),
# 2 when one could not run. -no_spef is for development only: its sessions give no verdict and exit 2.
set options [dict create -modes {func shift} -corners {slow fast} -unannotated_limit 10 -report_only 0 -no_spef 0]
while { [llength $argv] } {
  set argv [lassign $argv name]
  if { $name in {-report_only -no_spef} } {
    dict set options $name 1
  } elseif { $name in {-top_netlist -top_spef -tile_netlist -tile_spef -out -modes -corners -unannotated_limit} \
      && [llength $argv] } {
    set argv [lassign $argv value]
    dict set options $name $value
  } else {
    puts "flat timing: ERROR, unknown or incomplete option $name"
    exit 2
  }
}
set required {-top_netlist -tile_netlist -out}
if { ![dict get $options -no_spef] } {
  lappend required -top_spef -tile_spef
}
foreach name $required {
  if { ![dict exists $options $name] } {
    puts "flat timing: ERROR, $name is missing"
    exit 2
  }
}
set script [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set out_dir [file normalize [dict get $options -out]]
file mkdir $out_dir

# Pass the inputs to each session
foreach {variable option} {FLAT_TOP_NETLIST -top_netlist FLAT_TILE_NETLIST -tile_netlist FLAT_TOP_SPEF -top_spef
    FLAT_TILE_SPEF -tile_spef} {
  if { [dict exists $options $option] } {
    set ::env($variable) [file normalize [dict get $options $option]]
  }
}
set ::env(FLAT_UNANNOTATED_LIMIT) [dict get $options -unannotated_limit]
set ::env(FLAT_NO_SPEF) [dict get $options -no_spef]

# Run each mode and corner
set results {}
foreach mode [dict get $options -modes] {
  foreach corner [dict get $options -corners] {
    set session_dir [file join $out_dir ${mode}_$corner]
    file delete -force $session_dir
    file mkdir $session_dir
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]
    set ::env(FLAT_DIR) $session_dir
    foreach {variable option} {FLAT_TOP_SPEF -top_spef FLAT_TILE_SPEF -tile_spef} {
      if { [dict exists $options $option] } {
        set ::env($variable) [string map [list CORNER [dict get {slow SS fast FF} $corner]] \
            [file normalize [dict get $options $option]]]
      }
    }
    puts "flat timing: $mode $corner, log in $session_dir/sta.log"
    set log [open [file join $session_dir sta.log] w]
    set session [open [list | sta -no_splash -exit $script 2>@1] r]
    while { [gets $session line] >= 0 } {
      puts $log $line
      if { [string match "flat_timing:*" $line] } {
        puts "  $line"
      }
    }
    close $log
    set code 0
    if { [catch { close $session } message options_out] } {
      set code [lindex [dict get $options_out -errorcode] end]
      if { ![string is integer -strict $code] } {
        set code 2
      }
    }

    # Read its figures and weigh them with the exit status
    set figures [dict create status ERROR reason "no figures written"]
    if { [file readable [file join $session_dir figures.txt]] } {
      set channel [open [file join $session_dir figures.txt]]
      set figures {}
      foreach line [split [string trim [read $channel]] "\n"] {
        regexp {^(\S+) ?(.*)$} $line -> key value
        dict set figures $key $value
      }
      close $channel
    }
    set status [dict get $figures status]
    if { !(($status eq "PASS" && $code == 0) || ($status eq "FAIL" && $code == 1)
        || ($status eq "NO SPEF" && $code == 2)) } {
      set status ERROR
    }
    dict set figures status $status
    dict set figures mode $mode
    dict set figures corner $corner
    lappend results $figures
  }
}

# Write the summary table
set columns {
  mode Mode corner Corner setup_wns "Setup WNS" setup_tns "Setup TNS" setup_failing "Failing"
  hold_wns "Hold WNS" hold_tns "Hold TNS" hold_failing "Failing" boundary_in_setup "In setup"
  boundary_in_hold "In hold" boundary_out_setup "Out setup" boundary_out_hold "Out hold"
  slew_failing "Slew misses" slew_worst "Slew slack" top_clock_mean "Top clock" tile_clock_mean "Tile clock"
  unannotated "Unannotated" seconds "Seconds"
  peak_gb "Peak GB" status "Result"
}
set lines {}
lappend lines "Flat timing of bc7e_top with every tile flat, times in ps"
lappend lines "Netlists: [dict get $options -top_netlist], [dict get $options -tile_netlist]"
if { [dict get $options -no_spef] } {
  lappend lines "Parasitics: none, development run without SPEF (zero wire delay, no verdict)"
} else {
  lappend lines "Parasitics: [dict get $options -top_spef], [dict get $options -tile_spef] for each tile"
}
lappend lines ""
set rows [list [lmap {key title} $columns { set title }]]
set worst 0
foreach figures $results {
  lappend rows [lmap {key title} $columns { expr { [dict exists $figures $key] ? [dict get $figures $key] : "-" } }]
  switch -- [dict get $figures status] {
    PASS {}
    FAIL { set worst [expr { max($worst, [dict get $options -report_only] ? 0 : 1) }] }
    default { set worst 2 }
  }
}
set widths [lrepeat [llength [lindex $rows 0]] 0]
foreach row $rows {
  set widths [lmap width $widths cell $row { expr { max($width, [string length $cell]) } }]
}
set rule [lmap width $widths { string repeat - $width }]
foreach row [linsert $rows 1 $rule] {
  lappend lines [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
}
lappend lines ""
lappend lines "In and Out: worst slack of paths into and out of the tiles. Top and Tile clock: mean late core_clk"
lappend lines "arrival at the registers of the top and of the tiles. Unannotated: loaded drivers without parasitics."
lappend lines ""
lappend lines "Port budgets count from the top register nearest the mean arrival (midway between early and late) at the"
lappend lines "top's own registers of each clock, as in the view-based top; the mean over every register is given beside it."
foreach figures $results {
  foreach clock {core_clk cfg_clk} {
    if { [dict exists $figures port_reference_$clock] } {
      lappend lines [format "%-5s %-4s %-8s %8s ps over the top's registers, %8s ps over all, reference %s" \
        [dict get $figures mode] [dict get $figures corner] $clock [dict get $figures port_mean_top_$clock] \
        [dict get $figures port_mean_all_$clock] [dict get $figures port_reference_$clock]]
    }
  }
}
foreach figures $results {
  if { [dict get $figures status] eq "ERROR" } {
    set reason [expr { [dict exists $figures reason] ? [dict get $figures reason] : "see the log" }]
    lappend lines "[dict get $figures mode] [dict get $figures corner] could not run: $reason"
  } elseif { [dict get $figures status] eq "FAIL" } {
    lappend lines "FAIL: [dict get $figures mode] [dict get $figures corner] misses timing or a slew limit"
  }
}
set channel [open [file join $out_dir summary.txt] w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "flat timing: summary in [file join $out_dir summary.txt]"
exit $worst
