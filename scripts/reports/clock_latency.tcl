# Mean clock arrival at a routed level's register clock pins, at one corner

# Usage: LATENCY_CORNER=SS|TT|FF LATENCY_DB=6_final.odb LATENCY_SDC=6_final.sdc LATENCY_SPEF=6_final.spef \
#          openroad -no_init -exit clock_latency.tcl
# The top's tile trunk (TILE_CLOCK_LATENCY_PS in flow/bc7e_top/config.mk) takes the tile's mean at SS.
# The run fails when the SDC defines no clock or no register clock pin has an arrival.
set corner $::env(LATENCY_CORNER)
source [file join [file dirname [info script]] .. .. flow scripts corner_libs.tcl]
read_kit_corner $corner
read_db $::env(LATENCY_DB)
read_sdc $::env(LATENCY_SDC)
read_spef $::env(LATENCY_SPEF)
if {[llength [all_clocks]] == 0} {
  puts "clock_latency: FAIL, the SDC defines no clock"
  exit 1
}
set_propagated_clock [all_clocks]

# Arrivals are in the libraries' unit, ps
set count 0
set sum 0.0
set low Inf
set high -Inf
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  incr count
  set sum [expr {$sum + $arrival}]
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
}
if {$count == 0} {
  puts "clock_latency: FAIL, no register clock pin has an arrival"
  exit 1
}
puts [format "clock_latency: %s, %d register clock pins, mean %.1f ps, min %.1f, max %.1f" \
  $corner $count [expr {$sum / $count}] $low $high]
