# Scan chain reorder after the clock tree

# The chains of scan_stitch.tcl follow location alone, so that consecutive flops often hang on different
# clock leaves, or behind different clock gates, and each QN to SI link between them is a hold path across
# that skew. On run top 12's first tree, 5,153 endpoints missed hold after the tree, most of them scan inputs,
# and took 9,672 hold buffers. Here each chain keeps its ports, its two end flops and its flops, but runs
# through them one clock leaf at a time: the leaves in a serpentine over their centres, through vertical
# strips SCAN_REORDER_STRIP_UM wide, and the flops of a leaf nearest first. Only the leaf changes then carry
# skew. The new order replaces scan_chains.txt in the reports.

proc scan_reorder_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove buffers left without a load on an old scan input net, back to the first cell with other loads
proc scan_reorder_prune { net } {
  set removed 0
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    set cells [get_cells -quiet [$driver getName]]
    set nets [get_nets -quiet [$net getName]]
    if { [llength $cells] != 1 || [llength $nets] != 1 } {
      error "scan_reorder: [$driver getName] or [$net getName] not found by the timer"
    }
    delete_instance $cells
    delete_net $nets
    incr removed
    set net $upstream
  }
  return $removed
}

proc scan_reorder { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip_width [expr {$::env(SCAN_REORDER_STRIP_UM) * $dbu}]
  # The placement's order is kept as scan_chains_place.txt and read from there, so that the step gives the
  # same order when it runs again.
  set file $::env(REPORTS_DIR)/scan_chains.txt
  set placed $::env(REPORTS_DIR)/scan_chains_place.txt
  if { ![file exists $placed] } {
    if { ![file exists $file] } {
      error "scan_reorder: $file is missing"
    }
    file copy $file $placed
  }

  # Read the chains: a header line, then one flop a line
  set chains {}
  set handle [open $placed]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^chain (\S+) (\S+) (\S+) (\d+)$} $line -> scan_in scan_out clock length] } {
      lappend chains [list $scan_in $scan_out $clock $length {}]
    } elseif { [regexp {^  (\S+)$} $line -> name] } {
      if { [llength $chains] == 0 } {
        error "scan_reorder: $placed lists $name before any chain"
      }
      set last [lindex $chains end]
      lset chains end 4 [concat [lindex $last 4] [list $name]]
    } elseif { [string trim $line] ne "" } {
      error "scan_reorder: $placed line not understood: '$line'"
    }
  }
  close $handle

  set removed 0
  set links 0
  set leaf_changes 0
  set report [open $file w]
  foreach chain $chains {
    lassign $chain scan_in scan_out clock length names
    if { [llength $names] != $length } {
      error "scan_reorder: chain $scan_in states $length flops and lists [llength $names]"
    }
    set insts {}
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        error "scan_reorder: no flop $name"
      }
      lappend insts $inst
    }
    set head [lindex $insts 0]
    set tail [lindex $insts end]

    # Group the flops between the ends by the net on their clock pin
    array unset leaf_flops
    foreach inst [lrange $insts 1 end-1] {
      lappend leaf_flops([[[$inst findITerm CLK] getNet] getName]) $inst
    }
    set leaves {}
    foreach leaf [array names leaf_flops] {
      set sx 0
      set sy 0
      foreach inst $leaf_flops($leaf) {
        lassign [scan_reorder_centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set count [llength $leaf_flops($leaf)]
      lappend leaves [list $leaf [expr {$sx / $count}] [expr {$sy / $count}]]
    }

    # Serpentine over the leaf centres, from the strip of the head flop
    lassign [scan_reorder_centre $head] head_x head_y
    array unset strip_leaves
    foreach leaf $leaves {
      lappend strip_leaves([expr {int(floor([lindex $leaf 1] / $strip_width))}]) $leaf
    }
    set strips [lsort -integer [array names strip_leaves]]
    if { $head_x > ([lindex $strips 0] + [lindex $strips end] + 1) * $strip_width / 2 } {
      set strips [lreverse $strips]
    }
    set leaf_order {}
    set step 0
    foreach strip $strips {
      set direction [expr {$step % 2 ? "-decreasing" : "-increasing"}]
      if { $head_y > [[$block getDieArea] yMax] / 2 } {
        set direction [expr {$step % 2 ? "-increasing" : "-decreasing"}]
      }
      foreach leaf [lsort -integer $direction -index 2 $strip_leaves($strip)] {
        lappend leaf_order [lindex $leaf 0]
      }
      incr step
    }

    # Within a leaf, nearest flop first
    set ordered [list $head]
    lassign [scan_reorder_centre $head] px py
    foreach leaf $leaf_order {
      set left $leaf_flops($leaf)
      while { [llength $left] } {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [scan_reorder_centre [lindex $left $index]] x y
          set distance [expr {abs($x - $px) + abs($y - $py)}]
          if { $best_distance eq "" || $distance < $best_distance } {
            set best $index
            set best_distance $distance
          }
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend ordered $inst
        lassign [scan_reorder_centre $inst] px py
      }
      incr leaf_changes
    }
    lappend ordered $tail
    if { [llength $ordered] != $length } {
      error "scan_reorder: chain $scan_in reordered to [llength $ordered] flops from $length"
    }

    # Each SI after the head takes the QN net of the flop before it
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      set previous [lindex $ordered [expr {$index - 1}]]
      set si [[lindex $ordered $index] findITerm SI]
      set qn_net [[$previous findITerm QN] getNet]
      if { $qn_net eq "NULL" } {
        set qn_net [odb::dbNet_create $block "[$previous getName]_scan_qn"]
        [$previous findITerm QN] connect $qn_net
      }
      set old_net [$si getNet]
      if { $old_net eq $qn_net } {
        continue
      }
      $si disconnect
      $si connect $qn_net
      incr links
      if { $old_net ne "NULL" } {
        incr removed [scan_reorder_prune $old_net]
      }
    }

    puts "scan_reorder: $scan_in to $scan_out on $clock, $length flops over [llength $leaf_order] clock leaves"
    puts $report "chain $scan_in $scan_out $clock $length"
    foreach inst $ordered {
      puts $report "  [$inst getName]"
    }
  }
  close $report
  puts "scan_reorder: $links scan inputs moved, $removed buffers without load removed"
}
