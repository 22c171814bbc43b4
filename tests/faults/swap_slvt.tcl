# Logic cells swapped to SLVT

# Usage: FAULT_DB=6_final.odb FAULT_SLVT_PCT=40 openroad -no_init -exit swap_slvt.tcl
# Rewrites the database in place, so run it only on a copy of the build. LVT and RVT logic cells take their
# SLVT twin, in the database's order, until SLVT cells make up the given share. Cells are counted as the
# SLVT share report counts them.
foreach name {FAULT_DB FAULT_SLVT_PCT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "swap_slvt: ERROR, $name is not set"
    exit 2
  }
}
puts "swap_slvt: reading $::env(FAULT_DB)"
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Count the logic cells and the SLVT ones
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  } else {
    lappend logic $inst
  }
}
set total [expr { $slvt + [llength $logic] }]
set wanted [expr { int(ceil($::env(FAULT_SLVT_PCT) * $total / 100.0)) }]
puts [format "swap_slvt: %d of %d cells are SLVT (%.1f%%), %d wanted" $slvt $total [expr { 100.0 * $slvt / $total }] $wanted]

# Swap cells until the share is reached
set swapped 0
foreach inst $logic {
  if { $slvt >= $wanted } {
    break
  }
  set name [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] } {
    continue
  }
  set master [$db findMaster $twin]
  if { $master ne "NULL" && [$inst swapMaster $master] } {
    incr slvt
    incr swapped
  }
}
if { $slvt < $wanted } {
  puts "swap_slvt: ERROR, only $slvt SLVT cells after $swapped swaps, $wanted wanted"
  exit 2
}
puts [format "swap_slvt: swapped %d cells, %d of %d now SLVT (%.1f%%)" $swapped $slvt $total [expr { 100.0 * $slvt / $total }]]

write_db $::env(FAULT_DB)
puts "swap_slvt: wrote $::env(FAULT_DB)"
