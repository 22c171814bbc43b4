# Late clock at one tile

# Appended to a copy of the top's SDC for flat timing. The buffer that drives the clock pin of u_tile0 is
# derated eightfold on clock paths, so the tile's registers are clocked some 200 ps after the top's.
set late_tile_net [get_nets -of_objects [get_pins u_tile0/core_clk]]
set late_tile_driver [get_pins -quiet -of_objects $late_tile_net -filter "direction==output"]
set late_tile_buffer [get_cells -quiet -of_objects $late_tile_driver]
if { [llength $late_tile_buffer] != 1 } {
  error "no single cell drives the clock pin of u_tile0"
}
puts "tile_clock_late: [get_full_name $late_tile_buffer] derated 8 times on clock paths"
set_timing_derate -early -clock -cell_delay 8.0 $late_tile_buffer
set_timing_derate -late -clock -cell_delay 8.0 $late_tile_buffer
