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
if { [info exists ::env(VIEW_EARLY_ARCS)] && $::env(VIEW_EARLY_ARCS) } {
  source [file join [file dirname [info script]] early_arcs.tcl]
  early_arcs_write $::env(VIEW_DIR)/${name}_$corner.lib
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
puts "block_views: $name $corner written to $::env(VIEW_DIR)"
