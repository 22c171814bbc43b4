# Top flow constraints

# Read the functional constraints with scan_en and test_mode left free, so that the scan paths get
# hold repair as well. Sign-off holds them by case analysis in each mode.
set ::env(TEST_CONTROLS_FREE) 1
source $::env(TOP_FUNC_SDC)
unset ::env(TEST_CONTROLS_FREE)

# The shift enable is static at speed and switches only in shift at 10 ns, so its setup is left to the shift mode.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# With test_mode free, the reset ports reach the reset register copies through the synchronizers' test
# bypass, which is used only in shift at 10 ns. Functional resets pass the synchronizers.
set_false_path -setup -from [get_ports {core_rst_n cfg_rst_n}]

# Where SRAM_HOLD_EXTRA_PS is above 0 (config.mk), the SRAM inputs are repaired to that much more hold than
# the rest, by hold uncertainty on their clock pins. The SRAM clock pins exist only once the tree joins them.
if { [info exists ::env(SRAM_HOLD_EXTRA_PS)] && $::env(SRAM_HOLD_EXTRA_PS) > 0 } {
  set sram_clock_pins [get_pins -quiet {u_collector/u_result*/u_macro/clk u_input_buffer/u_input_*/u_macro/clk}]
  puts "flow.sdc: [llength $sram_clock_pins] SRAM clock pins take $::env(SRAM_HOLD_EXTRA_PS) ps more hold margin"
  if { [llength $sram_clock_pins] } {
    set_clock_uncertainty -hold [expr {8 + $::env(SRAM_HOLD_EXTRA_PS)}] $sram_clock_pins
  }
}
