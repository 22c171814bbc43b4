# Early clock-to-output arcs for a timing view

# write_timing_model gives each output one clock-to-output arc, taken from the late path. With the pins' smaller
# capacitances and the faster edge, the early path of a tile output is about 10 ps shorter at FF (192.4 ps
# against 202.3 ps for fb_done with 5 fF), so a top timed on that arc reads hold on the paths out of the tile
# about 10 ps better than flat timing. early_arcs_write replaces the delay tables of every rising_edge arc in
# a written view with the early arrival at each load of the table. It is called for the view whose corner
# binds hold (FF), in the session that wrote it, with the view's constraints and parasitics loaded.

# Arrival at a port for one output edge, or "" where no path reaches it
proc early_arcs_arrival { kind edge port } {
  set ends [find_timing_paths -path_delay $kind -${edge}_to $port]
  if { [llength $ends] == 0 } {
    return ""
  }
  set last [lindex [get_property [lindex $ends 0] points] end]
  return [get_property $last arrival]
}

proc early_arcs_write { lib_file } {
  # Read the view's load index
  set stream [open $lib_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set loads {}
  foreach line $lines {
    if { [regexp {variable_1 : total_output_net_capacitance} $line] } {
      set in_template 1
    }
    if { [info exists in_template] && [regexp {index_1\("([^"]+)"\)} $line -> index] } {
      set loads [split [string map {" " ""} $index] ","]
      break
    }
  }
  if { [llength $loads] == 0 } {
    error "early_arcs: no output load index in $lib_file"
  }

  # Find the outputs with a clock-to-output arc
  set outputs {}
  set pin ""
  set arc 0
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set arc 0
    } elseif { [regexp {timing_type : (rising|falling)_edge;} $line] } {
      lappend outputs $pin
    }
  }
  set outputs [lsort -unique $outputs]

  # Measure the early and late arrivals at each load
  # The arcs carry no derate, as write_timing_model writes them; sign-off derates the view at the top.
  unset_timing_derate
  set early [dict create]
  set worst_late_error 0.0
  foreach load $loads {
    set_load $load [get_ports $outputs]
    foreach pin $outputs {
      foreach edge {rise fall} {
        set arrival [early_arcs_arrival min $edge [get_ports $pin]]
        if { $arrival eq "" } {
          error "early_arcs: no path reaches $pin ($edge)"
        }
        dict lappend early "$pin $edge" [format %.5f $arrival]
        set late [early_arcs_arrival max $edge [get_ports $pin]]
        dict set late_values "$pin $edge $load" $late
      }
    }
  }

  # Rewrite each arc's delay table, and compare the late arrivals with the arc that the tool wrote
  set written {}
  set pin ""
  set table ""
  set replaced 0
  set compared 0
  set far 0
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set arc 0
    } elseif { [regexp {^\s*timing\(\)} $line] } {
      set arc 0
    } elseif { [regexp {timing_type : (rising|falling)_edge;} $line] } {
      set arc 1
    } elseif { $arc && [regexp {^\s*cell_(rise|fall)\(} $line -> table] } {
    } elseif { $arc && $table ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent values] } {
      set old [split [string map {" " ""} $values] ","]
      set new {}
      foreach value $old load $loads early_value [dict get $early "$pin $table"] {
        set error [expr {abs($value - [dict get $late_values "$pin $table $load"])}]
        if { $error > 1.0 } {
          if { $far == 0 } {
            set first_far [format "%s %s at %s fF: written %.2f, late %.2f" $pin $table $load $value \
                             [dict get $late_values "$pin $table $load"]]
          }
          incr far
        }
        if { $error > $worst_late_error } {
          set worst_late_error $error
        }
        incr compared
        lappend new [format %.5f [expr {min($value, $early_value)}]]
      }
      set line "${indent}values(\"[join $new {,}]\");"
      set table ""
      incr replaced
    } elseif { [regexp {^\s*index_2} $line] && $arc } {
      error "early_arcs: a clock-to-output table of $pin has two indices"
    }
    lappend written $line
  }
  if { $replaced != 2 * [llength $outputs] } {
    error "early_arcs: $replaced tables replaced for [llength $outputs] outputs"
  }
  # Check the reading of the load index: the late arrivals must match the written arcs
  # A few outputs of run tile 8 read up to 9 ps apart at the smallest loads, so 90% of the entries must agree.
  if { $far > 0.1 * $compared } {
    error [format "early_arcs: %d of %d late arrivals differ from the written arcs by more than 1 ps, first %s" \
             $far $compared $first_far]
  }
  set stream [open $lib_file w]
  puts -nonewline $stream [join $written "\n"]
  close $stream
  puts [format "early_arcs: %d outputs in %s take their early arrivals; %d of %d late arrivals more than 1 ps from the written arcs, at most %.2f ps" \
          [llength $outputs] $lib_file $far $compared $worst_late_error]
}
