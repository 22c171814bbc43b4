# View-based timing across the tiles' boundary of the routed top
#
# Usage: BV_DB=6_final.odb BV_CORNER=FF BV_SPEF=FF.spef BV_SDC=effective.sdc (sign-off's, of the mode and corner) BV_LIBS="sram.lib tile_fast.lib" \
#          openroad -no_init -exit scripts/reports/boundary_views.tcl
# The tiles are read as their timing views, as the view-based top is timed. Prints the worst setup and hold slack
# of the paths into the tiles (ending at a tile's input pin, where the view's constraint arcs lie) and out of
# them (through a tile's output pin), in ps, the figures that flat timing (scripts/flat_timing) gives as "In" and
# "Out" with every tile flat. Exit status 2 when an input is missing or no path is found.
foreach name {BV_DB BV_CORNER BV_SPEF BV_SDC BV_LIBS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "boundary_views: ERROR, $name is not set"
    exit 2
  }
}
foreach path [concat $::env(BV_DB) $::env(BV_SPEF) $::env(BV_SDC) $::env(BV_LIBS)] {
  if { ![file readable $path] } {
    puts "boundary_views: ERROR, cannot read $path"
    exit 2
  }
}
if { $::env(BV_CORNER) ni {SS TT FF} } {
  puts "boundary_views: ERROR, BV_CORNER must be SS, TT or FF"
  exit 2
}

source [file join [file dirname [file normalize [info script]]] .. .. flow scripts corner_libs.tcl]
suppress_message STA 1212
read_kit_corner $::env(BV_CORNER)
foreach lib $::env(BV_LIBS) {
  read_liberty $lib
}
read_db $::env(BV_DB)
read_spef $::env(BV_SPEF)
# The effective SDC that sign-off writes gives times in ns and loads in fF; the kit's Liberty counts in ps.
set_cmd_units -time ns -capacitance fF
read_sdc $::env(BV_SDC)
set_cmd_units -time ps
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

set tiles [get_cells -quiet -hierarchical -filter "ref_name == bc7e_tile" *]
if { [llength $tiles] == 0 } {
  puts "boundary_views: ERROR, no instance of bc7e_tile in the database"
  exit 2
}
set inputs {}
set outputs {}
foreach pin [get_pins -quiet -of_objects $tiles] {
  if { [get_property $pin lib_pin_name] in {core_clk VDD VSS} || [get_property $pin direction] ni {input output} } {
    continue
  }
  if { [get_property $pin direction] eq "input" } {
    lappend inputs $pin
  } else {
    lappend outputs $pin
  }
}
puts "boundary_views: [llength $tiles] tiles, [llength $inputs] input and [llength $outputs] output pins"

proc worst { args } {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set status 0
foreach {side option pins} [list into -to $inputs "out of" -through $outputs] {
  foreach {check min_max} {setup max hold min} {
    set slack [worst $option $pins -path_delay $min_max]
    if { $slack eq "" } {
      puts "boundary_views: ERROR, no $check path $side the tiles"
      set status 2
      continue
    }
    puts [format "boundary_views: %s %s %s the tiles: worst slack %.1f ps" $::env(BV_CORNER) $check $side $slack]
  }
}
report_checks -to $inputs -path_delay min -format full_clock_expanded -digits 1
exit $status
