# SLVT share

# Usage: SLVT_DB=placed.odb SLVT_LIMIT_PCT=32 openroad -exit slvt_share.tcl
# Counts the placed logic cells by threshold voltage. Taps, fillers and decaps are left out, and any cell whose
# name carries no known ASAP7 flavour stops the count.
foreach name {SLVT_DB SLVT_LIMIT_PCT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "slvt_share: FAIL, $name is not set"
    exit 1
  }
}
if { ![file readable $::env(SLVT_DB)] } {
  puts "slvt_share: FAIL, cannot read $::env(SLVT_DB)"
  exit 1
}
puts "slvt_share: reading $::env(SLVT_DB)"
read_db $::env(SLVT_DB)
set block [ord::get_db_block]

# Count cells by flavour
array set count {LVT 0 RVT 0 SLVT 0 SRAM 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell] } {
    continue
  }
  switch -regexp -matchvar suffix -- $cell {
    {_ASAP7_75t_L$} { incr count(LVT) }
    {_ASAP7_75t_R$} { incr count(RVT) }
    {_ASAP7_75t_SL$} { incr count(SLVT) }
    {_ASAP7_75t_SRAM$} { incr count(SRAM) }
    default { lappend unknown $cell }
  }
}
if { [llength $unknown] } {
  puts "slvt_share: FAIL, [llength $unknown] cells of unknown flavour, first [lindex $unknown 0]"
  exit 1
}
set total [expr { $count(LVT) + $count(RVT) + $count(SLVT) + $count(SRAM) }]
if { $total == 0 } {
  puts "slvt_share: FAIL, no logic cells in $::env(SLVT_DB)"
  exit 1
}

# Report and judge
set share [expr { 100.0 * $count(SLVT) / $total }]
foreach flavour {LVT RVT SLVT SRAM} {
  puts [format "slvt_share: %-4s %7d cells %5.1f%%" $flavour $count($flavour) \
    [expr { 100.0 * $count($flavour) / $total }]]
}
puts [format "slvt_share: %d cells, SLVT %.1f%% against a limit of %s%%" $total $share $::env(SLVT_LIMIT_PCT)]
if { $share > $::env(SLVT_LIMIT_PCT) } {
  puts [format "slvt_share: FAIL, SLVT %.1f%% is over the limit of %s%%" $share $::env(SLVT_LIMIT_PCT)]
  exit 1
}
puts "slvt_share: PASS"
