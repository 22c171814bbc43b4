# Tile port moved off its edge

# Usage: FAULT_DB=6_final.odb FAULT_PORT=rs_valid openroad -no_init -exit move_port.tcl
# Rewrites the database in place, so run it only on a copy of the build.
foreach name {FAULT_DB FAULT_PORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "move_port: ERROR, $name is not set"
    exit 2
  }
}
puts "move_port: reading $::env(FAULT_DB)"
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Find the port and its pin shape
set bterm [$block findBTerm $::env(FAULT_PORT)]
if { $bterm eq "NULL" || [llength [$bterm getBPins]] != 1 } {
  puts "move_port: ERROR, $::env(FAULT_PORT) is not a port with one pin"
  exit 2
}
set pin [lindex [$bterm getBPins] 0]
set boxes [$pin getBoxes]
if { [llength $boxes] != 1 } {
  puts "move_port: ERROR, the pin of $::env(FAULT_PORT) has [llength $boxes] shapes"
  exit 2
}
set box [lindex $boxes 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
puts [format "move_port: %s on %s from (%d, %d) to (%d, %d) dbu" $::env(FAULT_PORT) [$layer getName] $x1 $y1 $x2 $y2]

# Draw the same shape against the north edge and drop the old one
set height [expr { $y2 - $y1 }]
set top [$die yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x1 [expr { $top - $height }] $x2 $top
puts [format "move_port: moved to (%d, %d) to (%d, %d) dbu, against the north edge" $x1 [expr { $top - $height }] $x2 $top]

write_db $::env(FAULT_DB)
puts "move_port: wrote $::env(FAULT_DB)"
