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
# write_timing_model would count the driving cell into every arc. Where VIEW_SIGNOFF_CORNER names a sign-off
# corner (SS, TT or FF), VIEW_SDC is the level's own SDC, read on the built tree with that corner named, as
# sign-off reads it: the figures that depend on the corner, such as the top's SRAM derates, are then the
# corner's. Without it, VIEW_SDC is an SDC that the flow wrote, with the figures of the flow's session.
read_db $::env(VIEW_DB)
if { [info exists ::env(VIEW_SIGNOFF_CORNER)] && $::env(VIEW_SIGNOFF_CORNER) ne "" } {
  set ::SIGNOFF_CORNER $::env(VIEW_SIGNOFF_CORNER)
  set ::clock_tree_built 1
  puts "block_views: $::env(VIEW_SDC) read at sign-off corner $::SIGNOFF_CORNER on the built tree"
}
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

# Tabulate the input constraints over the pin's slew
# write_timing_model gives each input one scalar setup and hold value, at the input transition of the session,
# which is 0 here since the driving cells are left out. In run top 15 the feeder nets reached the tile inputs with
# up to 922 ps of slew at SS, and a setup arc at an ideal edge read 140 ps short there, while one taken at the
# limit read 60 ps long on a scan input with 106 ps. The models are therefore written again at each slew of
# VIEW_PORT_SLEWS_PS, and every setup and hold value becomes a table over the constrained pin's transition. The
# last slew is the limit that the top must keep at the pins, and it goes on every signal input as max_transition,
# so that the top repairs and checks the slew there.
set port_slews [expr {[info exists ::env(VIEW_PORT_SLEWS_PS)] ? $::env(VIEW_PORT_SLEWS_PS) : "0 40 80 160 320"}]
if { [lindex $port_slews 0] != 0 || [llength $port_slews] < 2 } {
  error "block_views: VIEW_PORT_SLEWS_PS must start at 0 and hold two slews or more: $port_slews"
}
set port_slew [lindex $port_slews end]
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

# Key of each setup or hold value line of a view (pin, clock, arc type, edge), "header" for the line that opens
# its table, "" for every other line
proc view_constraint_keys { lines } {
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
      if { [regexp {^(setup|hold)_} $type] } {
        set key header
      }
    } elseif { [regexp {^(setup|hold)_} $type] && [regexp {^\s*values\(} $line] } {
      set key "$pin $related $type $edge"
    }
    lappend keys $key
  }
  return $keys
}

set lib_file $::env(VIEW_DIR)/${name}_$corner.lib
set table [dict create]
foreach slew $port_slews {
  if { $slew == 0 } {
    set model $lib_file
  } else {
    set model_file [file tempfile model .lib]
    close $model_file
    set_input_transition $slew $data_inputs
    write_timing_model $model
  }
  set stream [open $model]
  set model_lines [split [read $stream] "\n"]
  close $stream
  foreach line $model_lines key [view_constraint_keys $model_lines] {
    if { $key ni {"" header} } {
      if { ![regexp {values\("\s*([-0-9.eE]+)\s*"\)} $line -> value] } {
        error "block_views: constraint $key at $slew ps is not a scalar: $line"
      }
      dict lappend table $key $value
    }
  }
  if { $slew != 0 } {
    file delete $model
  }
}
set_input_transition 0 $data_inputs

set stream [open $lib_file]
set lines [split [read $stream] "\n"]
close $stream
set supply_names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    lappend supply_names [$bterm getName]
  }
}
set index [join $port_slews ", "]
set written {}
set pin ""
set tabulated 0
set limited 0
set templates 0
foreach line $lines key [view_constraint_keys $lines] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if { $key eq "header" } {
    if { ![regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge rest] } {
      error "block_views: constraint table is not scalar: $line"
    }
    set line "${indent}${edge}_constraint(port_slew_template)$rest"
  } elseif { $key ne "" } {
    set values [dict get $table $key]
    if { [llength $values] != [llength $port_slews] } {
      error "block_views: constraint $key has [llength $values] values for [llength $port_slews] slews"
    }
    regexp {^(\s*)} $line -> indent
    lappend written "${indent}index_1(\"$index\");"
    set line "${indent}values(\"[join $values {, }]\");"
    incr tabulated
  }
  lappend written $line
  if { [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $pin ni $supply_names } {
    lappend written "${indent}max_transition : $port_slew;"
    incr limited
  }
  if { [regexp {^(\s*)nom_voltage\s*:} $line -> indent] } {
    lappend written "" "${indent}lu_table_template(port_slew_template) \{" \
      "${indent}  variable_1 : constrained_pin_transition;" "${indent}  index_1(\"$index\");" "${indent}\}"
    incr templates
  }
}
if { $tabulated == 0 || $tabulated != [dict size $table] || $limited < [llength $data_inputs] || $templates != 1 } {
  error "block_views: $tabulated of [dict size $table] constraints tabulated, $limited slew limits for\
    [llength $data_inputs] data inputs and $templates templates written in $lib_file"
}
set stream [open $lib_file w]
puts -nonewline $stream [join $written "\n"]
close $stream
puts "block_views: $tabulated constraints tabulated over $index ps of input slew, max_transition $port_slew ps on $limited inputs"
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
