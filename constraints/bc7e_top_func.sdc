# Top constraints, functional mode
# Times in ps, capacitances in fF.

# core_clk
create_clock -name core_clk -period 939.8 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk, divided by two outside the block
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# The SoC delivers the cfg_clk edge within 50 ps either side of the core_clk edge at the ports.
# Add that window to the uncertainty of the paths between the clocks, each way. A source latency
# on the generated clock would stand in for its measured one, so it is not used.
set_clock_uncertainty -setup 110 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 58 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 80 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 58 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Test controls
# The implementation flow's constraints set TEST_CONTROLS_FREE and leave both pins free.
if {![info exists ::env(TEST_CONTROLS_FREE)]} {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode runs with test_mode low, so the reset synchronizers are in use.
  set_case_analysis 0 [get_ports test_mode]
}

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The SRAM has a typical view only. In the kit's own libraries, cell delays at SS are up to 1.54 times
# those at TT and at FF down to 0.70 times (scripts/sram_derate.py), so the SRAM's delays are derated
# by 1.55 late at SS and 0.70 early at FF, and by 10% the other way, and its setup and hold checks
# are raised by the late factor of the corner. Sign-off times one corner a session and names it in
# SIGNOFF_CORNER. The flow times slow and fast in one session, with no corner named, so it takes the
# late factors of SS and the early delay factor of FF. Its hold checks are raised by 10% only, since
# 1.55 at FF would add hold buffers to every SRAM input that sign-off's FF check does not ask for
# (the tree of run top 20 stopped at the buffer limit with them), and hold at the SRAM inputs has
# margin at SS, where sign-off raises the check by 1.55.
if {[info exists ::SIGNOFF_CORNER]} {
  set sram_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set sram_corner $::env(SIGNOFF_CORNER)
} else {
  set sram_corner both
}
switch -- $sram_corner {
  SS      { lassign {0.90 1.55 1.55 1.55} sram_early sram_late sram_hold_check sram_setup_check }
  TT      { lassign {0.90 1.10 1.10 1.10} sram_early sram_late sram_hold_check sram_setup_check }
  FF      { lassign {0.70 1.10 1.10 1.10} sram_early sram_late sram_hold_check sram_setup_check }
  both    { lassign {0.70 1.55 1.10 1.55} sram_early sram_late sram_hold_check sram_setup_check }
  default { error "no SRAM derate for corner $sram_corner" }
}
puts "SRAM derate at $sram_corner: delays $sram_early $sram_late, checks $sram_hold_check $sram_setup_check"
set srams [get_lib_cells */fakeram_256x128]
set_timing_derate -early $sram_early -cell_delay $srams
set_timing_derate -late $sram_late -cell_delay $srams
set_timing_derate -early $sram_hold_check -cell_check $srams
set_timing_derate -late $sram_setup_check -cell_check $srams

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Stream in, 380 ps each way
set core_outside [at_mean_arrival core_clk]
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set_input_delay {*}$core_outside -max 380 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Stream out, 470 ps each way
set stream_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core_outside -max 470 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out
set_input_delay {*}$core_outside -max 470 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# AXI4-Lite on cfg_clk, 850 ps each way
set cfg_outside [at_mean_arrival cfg_clk]
set lite_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$cfg_outside -max 850 $lite_in
set_input_delay {*}$cfg_outside -min 0 $lite_in
set_output_delay {*}$cfg_outside -max 850 $lite_out
set_output_delay {*}$cfg_outside -min 0 $lite_out

# Test ports, a tenth of a core period each way
# They are static while the block runs, so the SoC needs little of the period, and the chain ends
# get the time to cross the die to the north-west corner.
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 94 $test_in
set_input_delay {*}$core_outside -min 0 $test_in
set_output_delay {*}$core_outside -max 94 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]

# Resets
# Both resets are asynchronous and reach only their synchronizers, or the reset nets straight in
# test mode. Their delay counts from the clock edge, bounded to one core period, and the hold
# check is dropped, which has no meaning there.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set resets [get_ports {core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency 939.8 -from $resets
set_false_path -hold -from $resets
