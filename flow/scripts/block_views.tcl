# Timing and abstract views of a hardened level

# Each corner needs a session of its own, because with several loaded every view gets the slow
# clock-to-output. A routed tile comes with its SPEF (VIEW_SPEF), a placed one without.
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

# Read the kit's libraries of the corner
source [file join [file dirname [info script]] corner_libs.tcl]
read_kit_corner $kit_corner

# Read the macros' libraries of the corner
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach file $::env(VIEW_MACRO_LIBS) {
    read_liberty [string map [list CORNER $corner] $file]
  }
}

# Read the database and its constraints without the port drivers
# write_timing_model would count the driving cell into every arc.
read_db $::env(VIEW_DB)
set source [open $::env(VIEW_SDC)]
set constraints [file tempfile constraints_file .sdc]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $constraints_file
file delete $constraints_file

# Read the parasitics
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Drive the clock pins with the top's edge
# The top delivers 35 to 36 ps of slew at SS and 30 to 31 ps at FF to the tiles' clock pins (run top 11, flat
# timing). An ideal edge would read the tile's insertion delay about 6 ps short.
if { [info exists ::env(VIEW_CLOCK_SLEW_PS)] && $::env(VIEW_CLOCK_SLEW_PS) ne "" } {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set_input_transition $::env(VIEW_CLOCK_SLEW_PS) [get_ports [get_full_name $source]]
    }
  }
}

# Write the views
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model $::env(VIEW_DIR)/${name}_$corner.lib

# Take the setup arcs at the ports' slew limit
# write_timing_model gives each input one scalar setup and hold value, at the input transition of the session,
# which is 0 here since the driving cells are left out. In run top 15 the feeder nets reached the tile inputs with
# up to 922 ps of slew at SS, and an arc at an ideal edge read 140 ps short there. The setup arcs are therefore
# taken from a second model written at the limit that the top must keep at the pins, and hold keeps the ideal edge,
# which is its worse case. The limit goes on every signal input of the view as max_transition, so that the top
# repairs and checks the slew at the pins.
set port_slew [expr {[info exists ::env(VIEW_PORT_SLEW_PS)] ? $::env(VIEW_PORT_SLEW_PS) : 320}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend data_inputs $port
  }
}
set setup_file [file tempfile setup_name .lib]
close $setup_file
set_input_transition $port_slew $data_inputs
write_timing_model $setup_name
set_input_transition 0 $data_inputs

# Key of each setup value line of a view (pin, clock, arc type, edge), "" for every other line
proc view_setup_keys { lines } {
  set keys {}
  set pin ""
  set related ""
  set type ""
  set edge ""
  foreach line $lines {
    set key ""
    if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
      set type ""
    } elseif { [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related] } {
    } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type] } {
    } elseif { [regexp {^\s*(rise|fall)_constraint} $line -> edge] } {
    } elseif { [string match setup_* $type] && [regexp {^\s*values\(} $line] } {
      set key "$pin $related $type $edge"
    }
    lappend keys $key
  }
  return $keys
}

set stream [open $setup_name]
set setup_lines [split [read $stream] "\n"]
close $stream
file delete $setup_name
set setup_values [dict create]
foreach line $setup_lines key [view_setup_keys $setup_lines] {
  if { $key ne "" } {
    dict set setup_values $key $line
  }
}

set lib_file $::env(VIEW_DIR)/${name}_$corner.lib
set stream [open $lib_file]
set lines [split [read $stream] "\n"]
close $stream
set supply_names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    lappend supply_names [$bterm getName]
  }
}
set written {}
set pin ""
set replaced 0
set limited 0
foreach line $lines key [view_setup_keys $lines] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if { $key ne "" } {
    if { ![dict exists $setup_values $key] } {
      error "block_views: no setup arc for $key in the model at $port_slew ps"
    }
    set line [dict get $setup_values $key]
    incr replaced
  }
  lappend written $line
  if { [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $pin ni $supply_names } {
    lappend written "${indent}max_transition : $port_slew;"
    incr limited
  }
}
if { $replaced == 0 || $replaced != [dict size $setup_values] || $limited < [llength $data_inputs] } {
  error "block_views: $replaced of [dict size $setup_values] setup arcs replaced, $limited slew limits for [llength $data_inputs] data inputs written in $lib_file"
}
set stream [open $lib_file w]
puts -nonewline $stream [join $written "\n"]
close $stream
puts "block_views: $replaced setup arcs at $port_slew ps of input slew, max_transition $port_slew ps on $limited inputs"
if { [info exists ::env(VIEW_EARLY_ARCS)] && $::env(VIEW_EARLY_ARCS) } {
  source [file join [file dirname [info script]] early_arcs.tcl]
  early_arcs_write $::env(VIEW_DIR)/${name}_$corner.lib
}

# Declare the supply pins as pg_pin
# write_timing_model gives VDD and VSS as signal inputs, which the LEF's INOUT supply pins do not match. Only the
# hand-off views take this (VIEW_SUPPLY_PINS=1), so that the top's flow keeps reading the views it was built on.
if { [info exists ::env(VIEW_SUPPLY_PINS)] && $::env(VIEW_SUPPLY_PINS) } {
  set supplies [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    switch [$bterm getSigType] {
      POWER { dict set supplies [$bterm getName] primary_power }
      GROUND { dict set supplies [$bterm getName] primary_ground }
    }
  }
  set lib_file $::env(VIEW_DIR)/${name}_$corner.lib
  set stream [open $lib_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set written {}
  set supply ""
  set replaced 0
  set mapped 0
  foreach line $lines {
    if { $supply ne "" } {
      # Drop the old pin body, which must hold only its direction and capacitance
      if { [regexp {^\s*\}\s*$} $line] } {
        lappend written "$indent  pg_type : [dict get $supplies $supply];" "$indent  voltage_name : \"$supply\";" $line
        set supply ""
        incr replaced
      } elseif { ![regexp {^\s*(direction|capacitance)\s*:} $line] } {
        error "block_views: unexpected line in supply pin $supply: $line"
      }
    } elseif { [regexp {^(\s*)pin\("([^"]+)"\)\s*\{\s*$} $line -> indent pin] && [dict exists $supplies $pin] } {
      set supply $pin
      lappend written "${indent}pg_pin(\"$pin\") \{"
    } elseif { [regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> indent voltage] } {
      lappend written $line
      set mapped 1
      dict for {net type} $supplies {
        lappend written "${indent}voltage_map($net, [expr { $type eq "primary_power" ? $voltage : 0 }]);"
      }
    } else {
      lappend written $line
    }
  }
  if { !$mapped || $replaced != [dict size $supplies] } {
    error "block_views: $replaced of [dict size $supplies] supply pins and [expr { $mapped ? "a" : "no" }] nom_voltage found in $lib_file"
  }
  set stream [open $lib_file w]
  puts -nonewline $stream [join $written "\n"]
  close $stream
  puts "block_views: [join [dict keys $supplies] {, }] declared as pg_pin in $lib_file"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
puts "block_views: $name $corner written to $::env(VIEW_DIR)"
