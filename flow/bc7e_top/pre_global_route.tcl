# Top before global routing

# Let legalization reach past a tile
# The repair at global route buffers long wires along their routes, and a buffer can land over a tile, more
# than the legalizer's default 27 um from the nearest row. Every detailed_placement of this step may therefore
# move a cell up to 150 um, which reaches the spine from the middle of any tile.
if { [info procs orfs_detailed_placement] eq "" } {
  rename detailed_placement orfs_detailed_placement
  proc detailed_placement { args } {
    orfs_detailed_placement -max_displacement {150 150} {*}$args
  }
}

# With SCAN_HOLD_MARGIN_PS set, the scan inputs get a hold margin of their own in the repair at global route too
# (flow/scripts/scan_hold_margin.tcl)
source $::env(FLOW_SCRIPTS_DIR)/scan_hold_margin.tcl

# Buffer long wires in the repair at global route too
source $::env(FLOW_SCRIPTS_DIR)/long_wires.tcl
