# Extra loads on one register

# Usage: FAULT_DB=6_final.odb FAULT_REGISTER=NAME FAULT_LOADS=30 openroad -no_init -exit add_loads.tcl
# Rewrites the database in place, so run it only on a copy of the build. The new loads are unplaced
# NAND2 gates whose A input joins the register's output net.
foreach name {FAULT_DB FAULT_REGISTER FAULT_LOADS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "add_loads: ERROR, $name is not set"
    exit 2
  }
}
puts "add_loads: reading $::env(FAULT_DB)"
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Find the register by its name without escapes
set register "NULL"
foreach inst [$block getInsts] {
  if { [string map {\\ ""} [$inst getName]] eq $::env(FAULT_REGISTER) } {
    set register $inst
    break
  }
}
if { $register eq "NULL" || ![[$register getMaster] isSequential] } {
  puts "add_loads: ERROR, no register $::env(FAULT_REGISTER)"
  exit 2
}
set net "NULL"
foreach iterm [$register getITerms] {
  if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
    set net [$iterm getNet]
  }
}
if { $net eq "NULL" } {
  puts "add_loads: ERROR, $::env(FAULT_REGISTER) drives no net"
  exit 2
}
puts "add_loads: $::env(FAULT_REGISTER) drives [$net getName] with [llength [$net getITerms]] pins"

# Hang the gates on the net
set master [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_R]
if { $master eq "NULL" } {
  puts "add_loads: ERROR, NAND2xp5_ASAP7_75t_R is not in the database's libraries"
  exit 2
}
for {set i 0} {$i < $::env(FAULT_LOADS)} {incr i} {
  set gate [odb::dbInst_create $block $master fault_load_$i]
  [$gate findITerm A] connect $net
}
puts "add_loads: [$net getName] now has [llength [$net getITerms]] pins"

write_db $::env(FAULT_DB)
puts "add_loads: wrote $::env(FAULT_DB)"
