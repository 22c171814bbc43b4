# Mutant equivalence proofs

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set mutant $::env(MUTANT)
set work [file join $root build equivalence $mutant]
file mkdir $work

# The refit from its reciprocal operands to the rounded endpoints, which a mutation of stage 6 can change
# while the endpoints stay equal
set refit_window {u_refit.stage4_scaled u_refit.stage4_recip u_refit.stage4_recip_full u_refit.stage5_part0
  u_refit.stage5_part1 u_refit.stage5_part2 u_refit.stage6_low u_refit.stage6_part2 u_refit.product
  u_refit.stage7_window u_refit.rounded}
set refit_window_lines {bc7e_refit.sv:34[3-9]* bc7e_refit.sv:3[5-8]?.* bc7e_refit.sv:39[0-2].*}

# Mutants, each as level, file, original text, mutated text, nets left unpaired, source lines kept out of
# structural merging, proof depth in cycles and inputs held low. tile-check is not equivalent and must fail.
set mutants [dict create \
  tile-23 [list bc7e_tile rtl/bc7e_refit.sv \
    "stage6_low\[j\] <= 32'(stage5_part0\[j\]) + (32'(stage5_part1\[j\]) << 6);" \
    "stage6_low\[j\] <= 32'(stage5_part0\[j\]) + ((32'(stage5_part1\[j\]) << 6) | 32'(j == 5));" \
    $refit_window $refit_window_lines 7 {}] \
  top-18 [list bc7e_top rtl/bc7e_input_buffer.sv \
    "if (read_valid) begin\n      read_side_q <= read_side;" \
    "if (!read_valid) begin\n      read_side_q <= read_side;" \
    {u_input_buffer.read_side_q u_input_buffer.data_side_q u_input_buffer.read_data read_data u_feeder.read_data} \
    {bc7e_input_buffer.sv:7[1-6]* bc7e_input_buffer.sv:119.* bc7e_feeder.sv:25[0-2].*} 7 {scan_en}] \
  tile-check [list bc7e_tile rtl/bc7e_refit.sv \
    "stage6_low\[j\] <= 32'(stage5_part0\[j\]) + (32'(stage5_part1\[j\]) << 6);" \
    "stage6_low\[j\] <= 32'(stage5_part0\[j\]) + ((32'(stage5_part1\[j\]) << 6) | (32'(j == 5) << 26));" \
    $refit_window $refit_window_lines 7 {}]]

if {![dict exists $mutants $mutant]} {
  puts "EQUIVALENCE FAIL $mutant: no such mutant, known: [dict keys $mutants]"
  exit 1
}
lassign [dict get $mutants $mutant] top mutated_file original changed differing unmerged depth held

# Sources of each level, with the tile as a black box at the top
set tile_files {rtl/bc7e_pkg.sv rtl/bc7e_clock_gate.sv rtl/bc7e_quantize.sv rtl/bc7e_expand.sv rtl/bc7e_span.sv
  rtl/bc7e_palette.sv rtl/bc7e_recip_table.sv rtl/bc7e_endpoints.sv rtl/bc7e_refit.sv rtl/bc7e_pack.sv
  rtl/bc7e_tile_in.sv rtl/bc7e_sequencer.sv rtl/bc7e_lane.sv rtl/bc7e_lsq_acc.sv rtl/bc7e_err_acc.sv
  rtl/bc7e_best.sv rtl/bc7e_tile.sv}
set top_files {rtl/bc7e_pkg.sv rtl/bc7e_tile.sv rtl/bc7e_reset_sync.sv rtl/bc7e_reset_copy.sv
  rtl/bc7e_clock_gate.sv rtl/bc7e_sram_256x128.sv rtl/bc7e_regs.sv rtl/bc7e_stream_in.sv
  rtl/bc7e_input_buffer.sv rtl/bc7e_feeder.sv rtl/bc7e_collector.sv rtl/bc7e_top.sv}
set files [dict get [dict create bc7e_tile $tile_files bc7e_top $top_files] $top]

# Write the mutated copy, which must change exactly one place
set handle [open [file join $root $mutated_file]]
set text [read $handle]
close $handle
set first [string first $original $text]
if {$first < 0 || [string first $original $text [expr {$first + 1}]] >= 0} {
  puts "EQUIVALENCE FAIL $mutant: the original text is not found exactly once in $mutated_file"
  exit 1
}
set mutated_text [string replace $text $first [expr {$first + [string length $original] - 1}] $changed]
set mutated_path [file join $work [file tail $mutated_file]]
set handle [open $mutated_path w]
puts -nonewline $handle $mutated_text
close $handle
puts "equivalence: $mutant: mutated copy in $mutated_path"

# Black boxes for the kit's cells and, at the top, the tile with its ports only
set boxes [file join $work boxes.v]
set handle [open $boxes w]
puts $handle "(* blackbox *)"
puts $handle "module ICGx1_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE);"
puts $handle "endmodule"
puts $handle "(* blackbox *)"
puts $handle "module fakeram_256x128(output \[127:0\] rd_out, input \[7:0\] addr_in, input we_in, input \[127:0\] wd_in,"
puts $handle "  input clk, input ce_in);"
puts $handle "endmodule"
close $handle

set handle [open [file join $root rtl bc7e_tile.sv]]
set tile_text [read $handle]
close $handle
set tile_box [file join $work bc7e_tile_box.sv]
set handle [open $tile_box w]
puts $handle "[string range $tile_text [string first "module bc7e_tile" $tile_text] [string first "\n);" $tile_text]]);"
puts $handle "endmodule"
close $handle

set blacklist [file join $work blacklist.txt]
set handle [open $blacklist w]
puts $handle [join $differing "\n"]
close $handle

# Read one design, flattened, with every gated flop turned into an enabled flop on the ungated clock
proc read_design {name top work boxes paths held} {
  global here
  yosys design -reset
  yosys read_verilog -lib $boxes
  yosys read_slang --top $top --ignore-assertions --single-unit --empty-blackboxes {*}$paths
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys write_json [file join $work $name.cells.json]
  puts [exec python3 [file join $here prepare.py] \
      [file join $work $name.cells.json] [file join $work $name.json] {*}$held]
  yosys design -reset
  yosys read_json [file join $work $name.json]
  yosys rename $top $name
  yosys design -stash $name
}

set gold_paths {}
set gate_paths {}
foreach path $files {
  set gold_path [file join $root $path]
  set gate_path $gold_path
  if {$path eq $mutated_file} {
    set gate_path $mutated_path
  }
  if {$top eq "bc7e_top" && $path eq "rtl/bc7e_tile.sv"} {
    set gold_path $tile_box
    set gate_path $tile_box
  }
  lappend gold_paths $gold_path
  lappend gate_paths $gate_path
}

set start [clock seconds]
puts "equivalence: $mutant: reading $top twice"
read_design gold $top $work $boxes $gold_paths $held
read_design gate $top $work $boxes $gate_paths $held
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# Pair every net of the two designs by name, except those that the mutation changes
puts "equivalence: $mutant: pairing nets"
yosys equiv_make -blacklist $blacklist gold gate equiv
yosys hierarchy -top equiv
yosys async2sync

# Merge identical logic, except around the mutation, where a merge would assume what is to be proved
set keep_out {}
foreach pattern $unmerged {
  lappend keep_out "a:src=*$pattern"
  if {[llength $keep_out] > 1} {
    lappend keep_out %u
  }
}
yosys equiv_struct -fwd -icells {*}$keep_out %n
yosys write_json [file join $work pairs.json]

puts "equivalence: $mutant: proving every pair over $depth cycles"
yosys equiv_simple -seq $depth -ignore-unknown-cells
yosys equiv_induct -seq $depth -ignore-unknown-cells
yosys tee -o [file join $work status.txt] equiv_status

# Check the first cycles from a common zero start, which the step above takes as given
puts "equivalence: $mutant: checking the first [expr {$depth + 1}] cycles from zero"
puts [exec python3 [file join $here prepare.py] --asserts [file join $work pairs.json] [file join $work start.json]]
set handle [open [file join $work start.sby] w]
puts $handle "\[options\]\nmode bmc\ndepth [expr {$depth + 1}]\n"
puts $handle "\[engines\]\nsmtbmc yices\n"
puts $handle "\[script\]\nread_json start.json\nhierarchy -top equiv\nsetundef -zero -init\nprep -top equiv\n"
puts $handle "\[files\]\n[file join $work start.json]"
close $handle
if {[catch {exec sby -f -d [file join $work start] [file join $work start.sby] 2>@1} output]
    || ![string match "*DONE (PASS*" $output]} {
  puts "EQUIVALENCE FAIL $mutant: the check of the first cycles did not pass, see $work/start/logfile.txt"
  exit 1
}

set elapsed [expr {[clock seconds] - $start}]
set handle [open [file join $work status.txt]]
set status [read $handle]
close $handle
if {[regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]
    && $unproven == 0 && [string match "*Equivalence successfully proven!*" $status]} {
  puts "EQUIVALENCE PASS $mutant: $proven of $proven pairs proven, depth $depth cycles, $elapsed s"
  exit 0
}
puts "EQUIVALENCE FAIL $mutant: unproven pairs remain after $elapsed s, listed in $work/status.txt"
exit 1
