# Signal wire drawn over a tile

# Usage: FAULT_DB=6_final.odb FAULT_TILE=u_tile2 FAULT_LAYER=M4 openroad -no_init -exit tile_wire.tcl
# Rewrites the database in place, so run it only on a copy of the build. The wire is a 10 um special wire
# across the middle of the tile, on the net of the tile's fb_valid pin.
foreach name {FAULT_DB FAULT_TILE FAULT_LAYER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "tile_wire: ERROR, $name is not set"
    exit 2
  }
}
puts "tile_wire: reading $::env(FAULT_DB)"
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Find the tile, its net and the layer
set tile [$block findInst $::env(FAULT_TILE)]
if { $tile eq "NULL" } {
  puts "tile_wire: ERROR, no instance $::env(FAULT_TILE)"
  exit 2
}
set iterm [$tile findITerm fb_valid]
if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
  puts "tile_wire: ERROR, $::env(FAULT_TILE) has no net on fb_valid"
  exit 2
}
set net [$iterm getNet]
set layer [[ord::get_db_tech] findLayer $::env(FAULT_LAYER)]
if { $layer eq "NULL" } {
  puts "tile_wire: ERROR, no layer $::env(FAULT_LAYER)"
  exit 2
}

# Draw the wire across the tile's middle
set box [$tile getBBox]
set dbu [$block getDbUnitsPerMicron]
set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
set half_length [expr { 5 * $dbu }]
set half_width [expr { [$layer getWidth] / 2 }]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire $layer [expr { $x - $half_length }] [expr { $y - $half_width }] \
  [expr { $x + $half_length }] [expr { $y + $half_width }] STRIPE
puts [format "tile_wire: %s on %s over %s, centred at (%.3f, %.3f) um" [$net getName] [$layer getName] \
  [$tile getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]

write_db $::env(FAULT_DB)
puts "tile_wire: wrote $::env(FAULT_DB)"
