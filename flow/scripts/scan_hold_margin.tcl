# Hold margin of the scan inputs, apart from the other endpoints
#
# A QN to SI link between two flops of one clock leaf keeps 15 to 25 ps of hold at FF with no buffer (run top 13,
# runs/top_route_6.rst), and in run top 20 the tree's repair at a HOLD_SLACK_MARGIN of 25 ps put 7,513 of its
# 12,561 hold buffers on the way to scan inputs of the spine units (runs/top_route_7.rst). Where
# SCAN_HOLD_MARGIN_PS is set, every call of the flow's repair_timing_helper repairs in two passes: first as the
# flow does, with SCAN_HOLD_MARGIN_PS as the hold margin of all endpoints, then hold alone at HOLD_SLACK_MARGIN
# with the hold checks of the scan inputs taken out for that pass and put back after it, so that the SDC that
# the stage writes holds no such exception. Where SCAN_HOLD_MARGIN_PS is not set or empty, this file defines
# only scan_hold_si_pins, and the flow repairs as before.

# SI pins of the scan flops in this block (the tiles' scan ports are block pins and are not among them)
proc scan_hold_si_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SI]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend pins [get_pins [$inst getName]/SI]
  }
  if { [llength $pins] == 0 } {
    error "scan_hold_margin: no connected SI pin in the block"
  }
  return $pins
}

if { [info exists ::env(SCAN_HOLD_MARGIN_PS)] && $::env(SCAN_HOLD_MARGIN_PS) ne ""
     && [info procs orfs_repair_timing_helper] eq "" } {
  rename repair_timing_helper orfs_repair_timing_helper
  proc repair_timing_helper { args } {
    set full $::env(HOLD_SLACK_MARGIN)
    if { $::env(SCAN_HOLD_MARGIN_PS) > $full } {
      error "scan_hold_margin: SCAN_HOLD_MARGIN_PS $::env(SCAN_HOLD_MARGIN_PS) above HOLD_SLACK_MARGIN $full"
    }
    puts "scan_hold_margin: pass 1, every endpoint at a hold margin of $::env(SCAN_HOLD_MARGIN_PS)"
    set ::env(HOLD_SLACK_MARGIN) $::env(SCAN_HOLD_MARGIN_PS)
    set status [catch { orfs_repair_timing_helper {*}$args } message]
    set ::env(HOLD_SLACK_MARGIN) $full
    if { $status } {
      error $message
    }
    set pins [scan_hold_si_pins]
    puts "scan_hold_margin: pass 2, hold alone at $full on every endpoint but [llength $pins] SI pins"
    set_false_path -hold -to $pins
    set status [catch { orfs_repair_timing_helper -hold {*}$args } message]
    unset_path_exceptions -hold -to $pins
    if { $status } {
      error $message
    }
  }
}
