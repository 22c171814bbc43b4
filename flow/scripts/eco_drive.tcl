# Slew and capacitance misses that repair_design leaves, sourced by eco.tcl after it
#
# On the routed top, repair_design left 40-odd pins over the slew limit at SS: BUFx2 and BUFx6f buffers from
# placement repair that drive long top-level nets, whose routed parasitics it reads but does not split. Each
# round gives the buffer that drives a pin over its slew or capacitance limit the next stronger cell of its
# family, ECO_DRIVE_ROUNDS rounds at most. A driver that is not a buffer is reported and left alone.

# ECO_DRIVE_SLEW_PS, where set, is the slew that the rounds repair to, below the library's limit (320 ps), so that a
# later route of the same placement keeps its nets under the limit: routing run top 15's ECO placement from the
# start moved 6 nets that the first route had left under 320 ps up to 364.9 ps, and a slew round with its own
# route was needed. For the rounds the design's limit is set to that value; OpenSTA takes the tighter of the
# design's and the library's limits. It has no command to remove a design limit, so the limit is then raised far
# above the library's, which leaves the library's in force, and eco.tcl leaves the line out of the SDC it writes.
set eco_drive_tight [expr {[info exists ::env(ECO_DRIVE_SLEW_PS)] && $::env(ECO_DRIVE_SLEW_PS) ne ""}]
if { $eco_drive_tight } {
  set_max_transition $::env(ECO_DRIVE_SLEW_PS) [current_design]
  puts "eco drive: slew repaired to $::env(ECO_DRIVE_SLEW_PS) ps"
}

# Every buffer of the library in order of strength; a round moves two places up.
set eco_drive_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc eco_drive_violators { } {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc eco_drive_stronger { ref } {
  global eco_drive_ladder
  if { ![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $ref -> base suffix] } {
    return ""
  }
  set index [lsearch -exact $eco_drive_ladder $base]
  set last [expr {[llength $eco_drive_ladder] - 1}]
  if { $index < 0 || $index == $last } {
    return ""
  }
  return [lindex $eco_drive_ladder [expr {min($index + 2, $last)}]]$suffix
}

for { set round 1 } { $round <= $::env(ECO_DRIVE_ROUNDS) } { incr round } {
  set names [eco_drive_violators]
  set drivers [dict create]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    if { [get_property $pin direction] eq "output" } {
      set driver $pin
    } else {
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" } {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if { [llength $driver] != 1 } {
        continue
      }
    }
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
  }
  set changed 0
  set left 0
  dict for {name cell} $drivers {
    set ref [get_property $cell ref_name]
    set stronger [eco_drive_stronger $ref]
    if { $stronger eq "" } {
      puts "eco drive: $name ($ref) drives a pin over its limit and has no stronger buffer"
      incr left
      continue
    }
    replace_cell $cell [lindex [get_lib_cells $stronger] 0]
    incr changed
  }
  puts "eco drive: round $round, [llength $names] pins over a limit, $changed drivers made stronger, $left left"
  if { $changed == 0 } {
    break
  }
}
if { $eco_drive_tight } {
  set_max_transition 1e6 [current_design]
  set ::eco_drive_design_limit 1
}
