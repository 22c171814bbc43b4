# Top constraints, scan shift mode
# Times in ps, capacitances in fF.

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# The SoC bypasses its divider in test, so cfg_clk is a clock of its own, in phase with core_clk.
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# The edge window between the clocks is taken to be the functional one, 50 ps either side, and
# is added to the uncertainty of the paths between them.
set_clock_uncertainty -setup 110 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 58 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 80 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 58 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Test controls
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Shift runs in test mode, with the reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]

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

# Scan and core ports, 3 ns each way
set core_outside [at_mean_arrival core_clk]
set core_in [get_ports {scan_in[*] s_axis_tvalid s_axis_tdata[*] s_axis_tlast m_axis_tready}]
set core_out [get_ports {scan_out[*] s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_input_delay {*}$core_outside -max 3000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# AXI4-Lite ports, 3 ns each way
set cfg_outside [at_mean_arrival cfg_clk]
set lite_in [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set lite_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$cfg_outside -max 3000 $lite_in
set_input_delay {*}$cfg_outside -min 0 $lite_in
set_output_delay {*}$cfg_outside -max 3000 $lite_out
set_output_delay {*}$cfg_outside -min 0 $lite_out

# Resets
# In test mode both resets drive the reset nets straight from their pins, asynchronously to the
# clocks. Their delay counts from the clock edge, bounded to one shift period, and the hold check
# is dropped, which has no meaning there.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set resets [get_ports {core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency 10000 -from $resets
set_false_path -hold -from $resets
