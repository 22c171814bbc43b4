# Routed database with every signal wire taken off, as the input of a fresh global and detailed route

# An ECO's incremental detailed route can stall: run top 11's round stopped at 2,928 violations from its fourth
# to its 64th iteration, after two stops on pins without access points. The ECO's placement is then routed
# again from the start by the flow's own global and detailed route steps. Fillers come out too; the route
# steps place them again. The result is written as 4_cts.odb of the work folder that ECO_UNROUTE_DIR names.
# ECO_UNROUTE_INPUT names the stage to read (default 5_route; the top's flow gives 5_4_eco, the ECO's placement).
source $::env(SCRIPTS_DIR)/load.tcl
set input 5_route
if { [info exists ::env(ECO_UNROUTE_INPUT)] && $::env(ECO_UNROUTE_INPUT) ne "" } {
  set input $::env(ECO_UNROUTE_INPUT)
}
load_design $input.odb $input.sdc
set block [ord::get_db_block]
remove_fillers
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco_unroute: wires of $cleared nets taken off"
if { $cleared == 0 } {
  error "eco_unroute: no routed signal net in $input.odb"
}
set out [file join $::env(ECO_UNROUTE_DIR) 4_cts]
orfs_write_db $out.odb
write_sdc -no_timestamp $out.sdc
puts "eco_unroute: written $out.odb"
