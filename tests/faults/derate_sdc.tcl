# Late derate changed in a copy of an SDC

# Usage: tclsh derate_sdc.tcl SDC FACTOR
# Rewrites every 'set_timing_derate -late' line of SDC in place with FACTOR, so run it only on a copy.
if { [llength $argv] != 2 || ![string is double -strict [lindex $argv 1]] } {
  puts "derate_sdc: ERROR, usage: tclsh derate_sdc.tcl SDC FACTOR"
  exit 2
}
lassign $argv path factor
set channel [open $path]
set text [read $channel]
close $channel

# Replace the late factors
set count [regsub -all -line {^(set_timing_derate -late )[0-9.]+( .*)$} $text "\\1$factor\\2" text]
if { $count == 0 } {
  puts "derate_sdc: ERROR, $path has no set_timing_derate -late line"
  exit 2
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "derate_sdc: $count late derates in $path set to $factor"
