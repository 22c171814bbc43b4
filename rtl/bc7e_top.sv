// Songkhla-BC7E top level
module bc7e_top
  import bc7e_pkg::*;
(
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [7:0]   s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Reset synchronizers
  logic core_rst_n_sync;
  logic cfg_rst_n_sync;

  bc7e_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  bc7e_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_rst_n_sync)
  );

  // Core reset register and one copy for each unit and tile row
  // Each copy sits in a module of its own, so that synthesis keeps it apart and placement puts it next to the
  // flops that it resets. One register for the whole spine missed setup by 51 ps at placement.
  logic core_reset_q;
  logic core_logic_rst_n;
  logic stream_rst_n;
  logic buffer_rst_n;
  logic feeder_rst_n;
  logic collector_rst_n;
  logic tile_rst_n_north;
  logic tile_rst_n_south;

  always_ff @(posedge core_clk) begin
    core_reset_q <= !core_rst_n_sync;
  end

  assign core_logic_rst_n = !core_reset_q;

  bc7e_reset_copy u_stream_reset (
    .core_clk   (core_clk),
    .rst_n_sync (core_rst_n_sync),
    .rst_n      (stream_rst_n)
  );

  bc7e_reset_copy u_buffer_reset (
    .core_clk   (core_clk),
    .rst_n_sync (core_rst_n_sync),
    .rst_n      (buffer_rst_n)
  );

  bc7e_reset_copy u_feeder_reset (
    .core_clk   (core_clk),
    .rst_n_sync (core_rst_n_sync),
    .rst_n      (feeder_rst_n)
  );

  bc7e_reset_copy u_collector_reset (
    .core_clk   (core_clk),
    .rst_n_sync (core_rst_n_sync),
    .rst_n      (collector_rst_n)
  );

  bc7e_reset_copy u_tile_north_reset (
    .core_clk   (core_clk),
    .rst_n_sync (core_rst_n_sync),
    .rst_n      (tile_rst_n_north)
  );

  bc7e_reset_copy u_tile_south_reset (
    .core_clk   (core_clk),
    .rst_n_sync (core_rst_n_sync),
    .rst_n      (tile_rst_n_south)
  );

  // Registers
  logic        cfg_in_reset;
  logic        mode4_enable;
  logic        mode5_enable;
  logic        flush_toggle;
  logic        clear_toggle;
  logic [3:0]  status;
  logic [31:0] blocks_in;
  logic [31:0] blocks_out;
  logic [31:0] stall_cycles;
  logic [31:0] mode4_chosen;
  logic [31:0] mode5_chosen;
  logic [31:0] protocol_errors;

  bc7e_regs u_regs (
    .cfg_clk         (cfg_clk),
    .rst_n_sync      (cfg_rst_n_sync),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .in_reset        (cfg_in_reset),
    .mode4_enable    (mode4_enable),
    .mode5_enable    (mode5_enable),
    .flush_toggle    (flush_toggle),
    .clear_toggle    (clear_toggle),
    .status          (status),
    .blocks_in       (blocks_in),
    .blocks_out      (blocks_out),
    .stall_cycles    (stall_cycles),
    .mode4_chosen    (mode4_chosen),
    .mode5_chosen    (mode5_chosen),
    .protocol_errors (protocol_errors)
  );

  // Turn command toggles into core pulses. While either reset is held the seen copy follows the toggle
  // and no pulse leaves, so neither reset alone can start a flush or a clear.
  logic flush_toggle_seen_q;
  logic clear_toggle_seen_q;
  logic flush_pulse_q;
  logic clear_pulse_q;

  always_ff @(posedge core_clk) begin
    flush_toggle_seen_q <= flush_toggle;
    clear_toggle_seen_q <= clear_toggle;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_q || cfg_in_reset) begin
      flush_pulse_q <= 1'b0;
      clear_pulse_q <= 1'b0;
    end else begin
      flush_pulse_q <= flush_toggle != flush_toggle_seen_q;
      clear_pulse_q <= clear_toggle != clear_toggle_seen_q;
    end
  end

  // Stream input
  logic              write_valid;
  logic              write_side;
  logic [7:0]        write_addr;
  logic [255:0]      write_data;
  logic [1:0]        side_full;
  logic [1:0][7:0]   side_blocks;
  logic [1:0]        side_last;
  logic [1:0][1:0]   side_enables;
  logic [1:0]        side_release;
  logic              pending;
  logic              partial;
  logic              stream_idle;

  bc7e_stream_in u_stream_in (
    .core_clk        (core_clk),
    .rst_n           (stream_rst_n),
    .rst_n_sync      (core_rst_n_sync),
    .scan_en         (scan_en),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tlast    (s_axis_tlast),
    .mode4_enable    (mode4_enable),
    .mode5_enable    (mode5_enable),
    .flush           (flush_pulse_q),
    .clear           (clear_pulse_q),
    .write_valid     (write_valid),
    .write_side      (write_side),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .side_full       (side_full),
    .side_blocks     (side_blocks),
    .side_last       (side_last),
    .side_enables    (side_enables),
    .side_release    (side_release),
    .blocks_in       (blocks_in),
    .protocol_errors (protocol_errors),
    .stall_cycles    (stall_cycles),
    .pending         (pending),
    .partial         (partial),
    .idle            (stream_idle)
  );

  // Input buffer
  logic         read_valid;
  logic         read_side;
  logic [7:0]   read_addr;
  logic [255:0] read_data;

  bc7e_input_buffer u_input_buffer (
    .core_clk    (core_clk),
    .rst_n       (buffer_rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_side  (write_side),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_side   (read_side),
    .read_addr   (read_addr),
    .read_data   (read_data)
  );

  // Feeder
  logic [9:0]           drain_pointer;
  logic [9:0]           alloc_pointer;
  logic [NUM_TILES-1:0] fb_done;
  logic [NUM_TILES-1:0] fb_valid;
  logic [1:0]           fb_beat_north;
  logic [1:0]           fb_beat_south;
  logic [255:0]         fb_data_north;
  logic [255:0]         fb_data_south;
  logic                 feeder_idle;

  bc7e_feeder u_feeder (
    .core_clk      (core_clk),
    .rst_n         (feeder_rst_n),
    .scan_en       (scan_en),
    .side_full     (side_full),
    .side_blocks   (side_blocks),
    .side_last     (side_last),
    .side_enables  (side_enables),
    .side_release  (side_release),
    .read_valid    (read_valid),
    .read_side     (read_side),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .drain_pointer (drain_pointer),
    .alloc_pointer (alloc_pointer),
    .fb_done       (fb_done),
    .fb_valid      (fb_valid),
    .fb_beat_north (fb_beat_north),
    .fb_beat_south (fb_beat_south),
    .fb_data_north (fb_data_north),
    .fb_data_south (fb_data_south),
    .idle          (feeder_idle)
  );

  // Collector
  logic [NUM_TILES-1:0]        rs_valid;
  logic [NUM_TILES-1:0][127:0] rs_data;
  logic [NUM_TILES-1:0][9:0]   rs_tag;
  logic [NUM_TILES-1:0]        rs_grant;
  logic                        collector_idle;

  bc7e_collector u_collector (
    .core_clk      (core_clk),
    .rst_n         (collector_rst_n),
    .scan_en       (scan_en),
    .rs_valid      (rs_valid),
    .rs_data       (rs_data),
    .rs_tag        (rs_tag),
    .rs_grant      (rs_grant),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .clear         (clear_pulse_q),
    .drain_pointer (drain_pointer),
    .blocks_out    (blocks_out),
    .mode4_chosen  (mode4_chosen),
    .mode5_chosen  (mode5_chosen),
    .idle          (collector_idle)
  );

  // Status
  // The units' idle flags come from across the whole spine. Each is registered in its unit, the pointer
  // match here at the same edge, and their AND once more on the way to the register block.
  logic pointers_equal_q;
  logic idle_q;

  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      pointers_equal_q <= 1'b1;
      idle_q <= 1'b1;
    end else begin
      pointers_equal_q <= alloc_pointer == drain_pointer;
      idle_q <= stream_idle && feeder_idle && collector_idle && pointers_equal_q;
    end
  end

  assign status = {partial, pending, idle_q, core_reset_q};

  // Tile scan chains pass through both chains of a tile
  logic tile0_scan_link;
  logic tile1_scan_link;
  logic tile2_scan_link;
  logic tile3_scan_link;
  logic tile4_scan_link;
  logic tile5_scan_link;
  logic tile6_scan_link;
  logic tile7_scan_link;

  // North row, west to east
  bc7e_tile u_tile0 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n_north),
    .fb_valid   (fb_valid[0]),
    .fb_beat    (fb_beat_north),
    .fb_data    (fb_data_north),
    .fb_done    (fb_done[0]),
    .rs_valid   (rs_valid[0]),
    .rs_data    (rs_data[0]),
    .rs_tag     (rs_tag[0]),
    .rs_grant   (rs_grant[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile0_scan_link, scan_in[0]}),
    .scan_out   ({scan_out[0], tile0_scan_link})
  );

  bc7e_tile u_tile1 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n_north),
    .fb_valid   (fb_valid[1]),
    .fb_beat    (fb_beat_north),
    .fb_data    (fb_data_north),
    .fb_done    (fb_done[1]),
    .rs_valid   (rs_valid[1]),
    .rs_data    (rs_data[1]),
    .rs_tag     (rs_tag[1]),
    .rs_grant   (rs_grant[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile1_scan_link, scan_in[1]}),
    .scan_out   ({scan_out[1], tile1_scan_link})
  );

  bc7e_tile u_tile2 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n_north),
    .fb_valid   (fb_valid[2]),
    .fb_beat    (fb_beat_north),
    .fb_data    (fb_data_north),
    .fb_done    (fb_done[2]),
    .rs_valid   (rs_valid[2]),
    .rs_data    (rs_data[2]),
    .rs_tag     (rs_tag[2]),
    .rs_grant   (rs_grant[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile2_scan_link, scan_in[2]}),
    .scan_out   ({scan_out[2], tile2_scan_link})
  );

  bc7e_tile u_tile3 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n_north),
    .fb_valid   (fb_valid[3]),
    .fb_beat    (fb_beat_north),
    .fb_data    (fb_data_north),
    .fb_done    (fb_done[3]),
    .rs_valid   (rs_valid[3]),
    .rs_data    (rs_data[3]),
    .rs_tag     (rs_tag[3]),
    .rs_grant   (rs_grant[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile3_scan_link, scan_in[3]}),
    .scan_out   ({scan_out[3], tile3_scan_link})
  );

  // South row, west to east
  bc7e_tile u_tile4 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n_south),
    .fb_valid   (fb_valid[4]),
    .fb_beat    (fb_beat_south),
    .fb_data    (fb_data_south),
    .fb_done    (fb_done[4]),
    .rs_valid   (rs_valid[4]),
    .rs_data    (rs_data[4]),
    .rs_tag     (rs_tag[4]),
    .rs_grant   (rs_grant[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile4_scan_link, scan_in[4]}),
    .scan_out   ({scan_out[4], tile4_scan_link})
  );

  bc7e_tile u_tile5 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n_south),
    .fb_valid   (fb_valid[5]),
    .fb_beat    (fb_beat_south),
    .fb_data    (fb_data_south),
    .fb_done    (fb_done[5]),
    .rs_valid   (rs_valid[5]),
    .rs_data    (rs_data[5]),
    .rs_tag     (rs_tag[5]),
    .rs_grant   (rs_grant[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile5_scan_link, scan_in[5]}),
    .scan_out   ({scan_out[5], tile5_scan_link})
  );

  bc7e_tile u_tile6 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n_south),
    .fb_valid   (fb_valid[6]),
    .fb_beat    (fb_beat_south),
    .fb_data    (fb_data_south),
    .fb_done    (fb_done[6]),
    .rs_valid   (rs_valid[6]),
    .rs_data    (rs_data[6]),
    .rs_tag     (rs_tag[6]),
    .rs_grant   (rs_grant[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile6_scan_link, scan_in[6]}),
    .scan_out   ({scan_out[6], tile6_scan_link})
  );

  bc7e_tile u_tile7 (
    .core_clk   (core_clk),
    .core_rst_n (tile_rst_n_south),
    .fb_valid   (fb_valid[7]),
    .fb_beat    (fb_beat_south),
    .fb_data    (fb_data_south),
    .fb_done    (fb_done[7]),
    .rs_valid   (rs_valid[7]),
    .rs_data    (rs_data[7]),
    .rs_tag     (rs_tag[7]),
    .rs_grant   (rs_grant[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({tile7_scan_link, scan_in[7]}),
    .scan_out   ({scan_out[7], tile7_scan_link})
  );

  // The top's own chains are stitched at scan insertion
  assign scan_out[9:8] = 2'b00;

endmodule
