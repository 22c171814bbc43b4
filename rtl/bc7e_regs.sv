// AXI4-Lite registers
module bc7e_regs
  import bc7e_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        rst_n_sync,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        in_reset,
  output logic        mode4_enable,
  output logic        mode5_enable,
  output logic        flush_toggle,
  output logic        clear_toggle,

  input  logic [3:0]  status,
  input  logic [31:0] blocks_in,
  input  logic [31:0] blocks_out,
  input  logic [31:0] stall_cycles,
  input  logic [31:0] mode4_chosen,
  input  logic [31:0] mode5_chosen,
  input  logic [31:0] protocol_errors
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CONTROL = 6'd1;
  localparam logic [5:0] WORD_STATUS = 6'd2;
  localparam logic [5:0] WORD_BLOCKS_IN = 6'd3;
  localparam logic [5:0] WORD_BLOCKS_OUT = 6'd4;
  localparam logic [5:0] WORD_STALL_CYCLES = 6'd5;
  localparam logic [5:0] WORD_MODE4_CHOSEN = 6'd6;
  localparam logic [5:0] WORD_MODE5_CHOSEN = 6'd7;
  localparam logic [5:0] WORD_PROTOCOL_ERRORS = 6'd8;

  localparam logic [31:0] ID_VALUE = {16'hBC7E, 8'h01, 8'(LANES)};

  // Register the reset once, so that every flop here sees it at the same edge
  logic reset_q;

  always_ff @(posedge cfg_clk) begin
    reset_q <= !rst_n_sync;
  end

  // Tell the core which edges reset the command toggles. A write that executes at the edge where reset_q
  // rises has already been answered, so its toggle change must still reach the core.
  logic reset_applied_q;

  always_ff @(posedge cfg_clk) begin
    reset_applied_q <= reset_q;
  end

  assign in_reset = reset_applied_q;

  // Capture the request channels behind their pins
  logic       aw_valid_pin_q;
  logic [5:0] aw_word_pin_q;
  logic       w_valid_pin_q;
  logic [3:0] w_data_pin_q;
  logic       w_strobe_pin_q;
  logic       ar_valid_pin_q;

  always_ff @(posedge cfg_clk) begin
    aw_word_pin_q <= s_axil_awaddr[7:2];
    w_data_pin_q <= s_axil_wdata[3:0];
    w_strobe_pin_q <= s_axil_wstrb[0];
    if (reset_q) begin
      aw_valid_pin_q <= 1'b0;
      w_valid_pin_q <= 1'b0;
      ar_valid_pin_q <= 1'b0;
    end else begin
      aw_valid_pin_q <= s_axil_awvalid;
      w_valid_pin_q <= s_axil_wvalid;
      ar_valid_pin_q <= s_axil_arvalid;
    end
  end

  // Ready pulses and the handshakes they made
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic awready_last_q;
  logic wready_last_q;
  logic arready_last_q;

  logic aw_taken;
  logic w_taken;
  logic ar_taken;

  assign aw_taken = aw_valid_pin_q && awready_last_q;
  assign w_taken = w_valid_pin_q && wready_last_q;
  assign ar_taken = ar_valid_pin_q && arready_last_q;

  // Hold a write address and data until both are here
  logic       aw_held_q;
  logic [5:0] aw_word_held_q;
  logic       w_held_q;
  logic [3:0] w_data_held_q;
  logic       w_strobe_held_q;

  logic       aw_present;
  logic [5:0] write_word;
  logic       w_present;
  logic [3:0] write_data;
  logic       write_strobe;
  logic       write_execute;

  assign aw_present = aw_held_q || aw_taken;
  assign write_word = aw_held_q ? aw_word_held_q : aw_word_pin_q;
  assign w_present = w_held_q || w_taken;
  assign write_data = w_held_q ? w_data_held_q : w_data_pin_q;
  assign write_strobe = w_held_q ? w_strobe_held_q : w_strobe_pin_q;
  assign write_execute = aw_present && w_present && !s_axil_bvalid;

  always_ff @(posedge cfg_clk) begin
    if (aw_taken) begin
      aw_word_held_q <= aw_word_pin_q;
    end
    if (w_taken) begin
      w_data_held_q <= w_data_pin_q;
      w_strobe_held_q <= w_strobe_pin_q;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reset_q) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      aw_held_q <= aw_present && !write_execute;
      w_held_q <= w_present && !write_execute;
    end
  end

  // Offer ready for one cycle at a time, then look at what it took
  always_ff @(posedge cfg_clk) begin
    if (reset_q) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      awready_last_q <= 1'b0;
      wready_last_q <= 1'b0;
      arready_last_q <= 1'b0;
    end else begin
      awready_q <= !awready_q && !aw_present && !s_axil_bvalid;
      wready_q <= !wready_q && !w_present && !s_axil_bvalid;
      arready_q <= !arready_q && !ar_taken && !s_axil_rvalid;
      awready_last_q <= awready_q;
      wready_last_q <= wready_q;
      arready_last_q <= arready_q;
    end
  end

  // Decode a read address as it is taken, so that the read select is a set of one-hot flops
  logic       ar_take_next;
  logic [8:0] ar_select_q;

  assign ar_take_next = !reset_q && s_axil_arvalid && arready_q;

  always_ff @(posedge cfg_clk) begin
    for (int i = 0; i <= WORD_PROTOCOL_ERRORS; i++) begin
      ar_select_q[i] <= ar_take_next && s_axil_araddr[7:2] == 6'(i);
    end
  end

  // Gate the readies with the reset synchronizer, which asserts one edge before reset_q resets the
  // channels, so no transfer is accepted at that edge. A gate keeps every flop here a scan flop.
  assign s_axil_awready = awready_q && rst_n_sync;
  assign s_axil_wready = wready_q && rst_n_sync;
  assign s_axil_arready = arready_q && rst_n_sync;

  // Decode the write
  logic write_mapped;
  logic write_control;

  assign write_mapped = write_word <= WORD_PROTOCOL_ERRORS;
  assign write_control = write_word == WORD_CONTROL && write_strobe;

  // Control register and command toggles
  always_ff @(posedge cfg_clk) begin
    if (reset_q) begin
      mode4_enable <= 1'b1;
      mode5_enable <= 1'b1;
      flush_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else if (write_execute && write_control) begin
      mode4_enable <= write_data[0];
      mode5_enable <= write_data[1];
      flush_toggle <= flush_toggle ^ write_data[2];
      clear_toggle <= clear_toggle ^ write_data[3];
    end
  end

  // Write response
  logic       bvalid_q;
  logic [1:0] bresp_q;

  always_ff @(posedge cfg_clk) begin
    if (reset_q) begin
      bvalid_q <= 1'b0;
    end else if (write_execute) begin
      bvalid_q <= 1'b1;
    end else if (s_axil_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reset_q) begin
      bresp_q <= RESP_OKAY;
    end else if (write_execute) begin
      bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;

  // Select the read value
  logic [8:0][31:0] word_value;
  logic [31:0]      read_value;
  logic             read_mapped;

  assign word_value[WORD_ID] = ID_VALUE;
  assign word_value[WORD_CONTROL] = {30'd0, mode5_enable, mode4_enable};
  assign word_value[WORD_STATUS] = {28'd0, status};
  assign word_value[WORD_BLOCKS_IN] = blocks_in;
  assign word_value[WORD_BLOCKS_OUT] = blocks_out;
  assign word_value[WORD_STALL_CYCLES] = stall_cycles;
  assign word_value[WORD_MODE4_CHOSEN] = mode4_chosen;
  assign word_value[WORD_MODE5_CHOSEN] = mode5_chosen;
  assign word_value[WORD_PROTOCOL_ERRORS] = protocol_errors;

  // Combine with the one-hot selects, which are clear unless a read is taken, because the counters arrive
  // late from core_clk and must pass as few gates as possible
  always_comb begin
    read_value = 32'd0;
    for (int i = 0; i <= WORD_PROTOCOL_ERRORS; i++) begin
      read_value = read_value | (word_value[i] & {32{ar_select_q[i]}});
    end
  end

  assign read_mapped = ar_select_q != 9'd0;

  // Read response
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  always_ff @(posedge cfg_clk) begin
    if (reset_q) begin
      rvalid_q <= 1'b0;
    end else if (ar_taken) begin
      rvalid_q <= 1'b1;
    end else if (s_axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    rdata_q <= read_value | (rdata_q & {32{!ar_taken}});
  end

  always_ff @(posedge cfg_clk) begin
    if (reset_q) begin
      rresp_q <= RESP_OKAY;
    end else if (ar_taken) begin
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = rresp_q;

endmodule
