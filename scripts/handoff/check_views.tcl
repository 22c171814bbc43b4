# Hand-off LEF and Liberty read-back

# Usage: CHECK_NAME=bc7e_tile CHECK_LEF=bc7e_tile.lef CHECK_LIB=bc7e_tile_slow.lib CHECK_SAMPLE="port:clock ..."
#   CHECK_WORK=FOLDER openroad -no_init -exit check_views.tcl
set name $::env(CHECK_NAME)
set tag "check_views: $name [file tail $::env(CHECK_LIB)]"
set misses {}

proc miss { text } {
  lappend ::misses $text
  puts "$::tag: MISS, $text"
}

proc stop { text } {
  puts "$::tag: FAIL, $text"
  exit 1
}

# Read the kit's technology and cell LEFs, then the view
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $name]
if { $master eq "NULL" } {
  stop "$::env(CHECK_LEF) holds no macro $name"
}
read_liberty $::env(CHECK_LIB)
set cell [get_lib_cells -quiet */$name]
if { [llength $cell] != 1 } {
  stop "$::env(CHECK_LIB) holds no cell $name"
}

# Collect the LEF pins
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set kind [$mterm getSigType]
  if { $kind in {POWER GROUND} } {
    dict set lef_pins [$mterm getName] [string tolower $kind]
  } else {
    dict set lef_pins [$mterm getName] [dict get {INPUT input OUTPUT output INOUT bidirect} [$mterm getIoType]]
  }
}
puts "$tag: [dict size $lef_pins] LEF pins"

# Collect the Liberty pins, bus members one by one
# get_lib_pins leaves out pg_pin, which the cell's own port list holds.
set lib_pins [dict create]
foreach port [get_lib_pins -of_objects $cell] {
  if { ![$port is_bus] } {
    dict set lib_pins [get_name $port] [get_property $port direction]
  }
}
set ports [$cell liberty_port_iterator]
while { [$ports has_next] } {
  set port [$ports next]
  if { [$port is_pwr_gnd] } {
    dict set lib_pins [get_name $port] [get_property $port direction]
  }
}
$ports finish
puts "$tag: [dict size $lib_pins] Liberty pins"

# Compare names and directions both ways
dict for {pin direction} $lef_pins {
  if { ![dict exists $lib_pins $pin] } {
    miss "LEF pin $pin has no Liberty pin"
  } elseif { [dict get $lib_pins $pin] ne $direction } {
    miss "pin $pin is $direction in the LEF and [dict get $lib_pins $pin] in the Liberty"
  }
}
dict for {pin direction} $lib_pins {
  if { ![dict exists $lef_pins $pin] } {
    miss "Liberty pin $pin has no LEF pin"
  }
}

# Write a wrapper with one instance of the block, its signal pins tied to ports of the same names
set buses [dict create]
foreach pin [dict keys $lef_pins] {
  set direction [dict get $lef_pins $pin]
  if { $direction in {power ground} } {
    continue
  }
  if { [regexp {^(.+)\[(\d+)\]$} $pin -> base bit] } {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    dict set buses $pin {}
    dict set bus_direction $pin $direction
  }
}
set wrapper $::env(CHECK_WORK)/${name}_wrapper.v
set stream [open $wrapper w]
puts $stream "module ${name}_wrapper ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set keyword [dict get {input input output output bidirect inout} [dict get $bus_direction $base]]
  if { [llength $bits] } {
    puts $stream "  $keyword \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
  } else {
    puts $stream "  $keyword $base;"
  }
}
set connections [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }]
puts $stream "  $name u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

# Link the wrapper
read_verilog $wrapper
if { [catch { link_design ${name}_wrapper } message] } {
  stop "the wrapper does not link: $message"
}
set instance [get_cells -quiet u_block]
if { [llength $instance] != 1 || [get_property $instance ref_name] ne $name } {
  stop "the wrapper's instance u_block is not a $name"
}
puts "$tag: wrapper $wrapper linked"

# Find the arcs of the sample ports
proc roles { from to } {
  set found {}
  set from_pin [get_pins -quiet u_block/$from]
  set to_pin [get_pins -quiet u_block/$to]
  if { [llength $from_pin] != 1 || [llength $to_pin] != 1 } {
    return $found
  }
  if { [catch { get_timing_edges -from $from_pin -to $to_pin } edges] } {
    stop "get_timing_edges from $from to $to: $edges"
  }
  foreach edge $edges {
    lappend found [$edge role]
  }
  return $found
}

set sampled 0
foreach item $::env(CHECK_SAMPLE) {
  if { ![regexp {^([^:]+):([^:]+)$} $item -> port clock] } {
    stop "cannot read the sample entry '$item'"
  }
  if { ![dict exists $lib_pins $port] || ![dict exists $lib_pins $clock] } {
    miss "sample $port or its clock $clock is not a Liberty pin"
    continue
  }
  set found [roles $clock $port]
  switch [dict get $lib_pins $port] {
    output {
      if { "Reg Clk to Q" ni $found } {
        miss "no clock-to-output arc from $clock to $port (arcs found: [join $found {, }])"
      } else {
        puts "$tag: $clock -> $port clock-to-output"
        incr sampled
      }
    }
    input {
      if { "setup" ni $found || "hold" ni $found } {
        miss "no setup and hold arcs of $port against $clock (arcs found: [join $found {, }])"
      } else {
        puts "$tag: $port against $clock setup and hold"
        incr sampled
      }
    }
    default {
      miss "sample $port is [dict get $lib_pins $port], neither input nor output"
    }
  }
}
if { $sampled == 0 } {
  miss "no sample port has its arcs"
}

# Count the arcs of every signal pin against the clock pins, for the record
set clocks [lmap port [get_lib_pins -of_objects $cell] {
  expr { [get_property $port is_register_clock] ? [get_name $port] : [continue] }
}]
set outputs 0
set outputs_with_arc 0
set inputs 0
set inputs_with_arcs 0
dict for {pin direction} $lib_pins {
  if { $pin in $clocks || ![dict exists $lef_pins $pin] } {
    continue
  }
  set found {}
  foreach clock $clocks {
    lappend found {*}[roles $clock $pin]
  }
  if { $direction eq "output" } {
    incr outputs
    if { "Reg Clk to Q" in $found } {
      incr outputs_with_arc
    } else {
      lappend bare $pin
    }
  } elseif { $direction eq "input" } {
    incr inputs
    if { "setup" in $found && "hold" in $found } {
      incr inputs_with_arcs
    } else {
      lappend bare $pin
    }
  }
}
puts "$tag: clock pins [join $clocks {, }]; $outputs_with_arc of $outputs outputs with a clock-to-output arc,\
  $inputs_with_arcs of $inputs inputs with setup and hold arcs"
if { [info exists bare] } {
  puts "$tag: without such arcs: [join [lrange [lsort -dictionary $bare] 0 39] {, }][expr { [llength $bare] > 40 ? " ..." : "" }]"
}

if { [llength $misses] } {
  stop "[llength $misses] mismatches between $::env(CHECK_LEF) and $::env(CHECK_LIB)"
}
puts "$tag: PASS, [dict size $lef_pins] pins alike in LEF and Liberty, $sampled sample ports with their arcs"
