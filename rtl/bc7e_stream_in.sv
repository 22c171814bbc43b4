// Stream input
module bc7e_stream_in (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              rst_n_sync,
  input  logic              scan_en,

  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,
  input  logic [255:0]      s_axis_tdata,
  input  logic              s_axis_tlast,

  input  logic              mode4_enable,
  input  logic              mode5_enable,
  input  logic              flush,
  input  logic              clear,

  output logic              write_valid,
  output logic              write_side,
  output logic [7:0]        write_addr,
  output logic [255:0]      write_data,

  output logic [1:0]        side_full,
  output logic [1:0][7:0]   side_blocks,
  output logic [1:0]        side_last,
  output logic [1:0][1:0]   side_enables,
  input  logic [1:0]        side_release,

  output logic [31:0]       blocks_in,
  output logic [31:0]       protocol_errors,
  output logic [31:0]       stall_cycles,
  output logic              pending,
  output logic              partial,
  output logic              idle
);

  // Port registers
  logic         in_valid_q;
  logic         ready_last_q;
  logic [255:0] in_data_q;
  logic         in_last_q;
  logic         tready_q;

  always_ff @(posedge core_clk) begin
    in_data_q <= s_axis_tdata;
    in_last_q <= s_axis_tlast;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      ready_last_q <= 1'b0;
    end else begin
      in_valid_q <= s_axis_tvalid;
      ready_last_q <= tready_q;
    end
  end

  // Gate the ready with the reset synchronizer, which asserts one edge before the registered reset
  // resets the port, so no beat is accepted at that edge. A gate keeps every flop here a scan flop.
  assign s_axis_tready = tready_q && rst_n_sync;

  logic       port_valid;
  logic [1:0] enables_now;

  assign port_valid = in_valid_q && ready_last_q;
  assign enables_now = {mode5_enable, mode4_enable};

  // Skid buffer of two beats
  logic [1:0]   fifo_count_q;
  logic         fifo_write_ptr_q;
  logic         fifo_read_ptr_q;
  logic [1:0][255:0] entry_data;
  logic [1:0]        entry_last;
  logic [1:0][1:0]   entry_enables;

  logic fifo_empty;
  logic fifo_push;
  logic fifo_pop;
  logic [1:0] fifo_count_next;

  assign fifo_empty = fifo_count_q == 2'd0;

  // Present the oldest beat to the write stage
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;
  logic [1:0]   head_enables;

  assign head_valid = fifo_empty ? port_valid : 1'b1;
  assign head_data = fifo_empty ? in_data_q : entry_data[fifo_read_ptr_q];
  assign head_last = fifo_empty ? in_last_q : entry_last[fifo_read_ptr_q];
  assign head_enables = fifo_empty ? enables_now : entry_enables[fifo_read_ptr_q];

  // Write stage state
  logic       fill_side_q;
  logic [6:0] fill_count_q;
  logic       phase_q;
  logic       repeat_q;
  logic       flush_pending_q;
  logic [1:0] flush_beats_q;

  logic side_free;
  logic at_boundary;
  logic flush_act;
  logic write_go;
  logic half_block;
  logic consume;
  logic block_done;
  logic side_close;
  logic flush_close;

  assign side_free = !side_full[fill_side_q];
  assign at_boundary = !phase_q && !repeat_q;
  assign flush_act = flush_pending_q && flush_beats_q == 2'd0 && at_boundary;
  assign write_go = head_valid && side_free && !flush_act;
  assign half_block = at_boundary && head_last;
  assign consume = write_go && !half_block;
  assign block_done = write_go && (phase_q || repeat_q);
  assign side_close = block_done && (head_last || fill_count_q == 7'd127);
  assign flush_close = flush_act && side_free && fill_count_q != 7'd0;

  assign write_valid = write_go;
  assign write_side = fill_side_q;
  assign write_addr = {fill_count_q, phase_q || repeat_q};
  assign write_data = head_data;

  // Move the port beat into the skid buffer unless it is written and done with
  assign fifo_push = port_valid && !(fifo_empty && consume);
  assign fifo_pop = !fifo_empty && consume;
  assign fifo_count_next = fifo_count_q + {1'b0, fifo_push} - {1'b0, fifo_pop};

  logic [1:0] entry_clk;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    bc7e_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (fifo_push && fifo_write_ptr_q == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [255:0] data_q;
    logic         last_q;
    logic [1:0]   enables_q;

    always_ff @(posedge entry_clk[i]) begin
      data_q <= in_data_q;
      last_q <= in_last_q;
      enables_q <= enables_now;
    end

    assign entry_data[i] = data_q;
    assign entry_last[i] = last_q;
    assign entry_enables[i] = enables_q;
  end

  // Keep room for every beat that a high ready can still let in
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fifo_count_q <= 2'd0;
      fifo_write_ptr_q <= 1'b0;
      fifo_read_ptr_q <= 1'b0;
      tready_q <= 1'b0;
    end else begin
      fifo_count_q <= fifo_count_next;
      fifo_write_ptr_q <= fifo_write_ptr_q ^ fifo_push;
      fifo_read_ptr_q <= fifo_read_ptr_q ^ fifo_pop;
      tready_q <= fifo_count_next == 2'd0 || (fifo_count_next == 2'd1 && !tready_q);
    end
  end

  // Pair beats into blocks and fill the side
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
      repeat_q <= 1'b0;
    end else if (block_done) begin
      phase_q <= 1'b0;
      repeat_q <= 1'b0;
    end else if (write_go && head_last) begin
      repeat_q <= 1'b1;
    end else if (write_go) begin
      phase_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_side_q <= 1'b0;
      fill_count_q <= 7'd0;
    end else if (side_close || flush_close) begin
      fill_side_q <= !fill_side_q;
      fill_count_q <= 7'd0;
    end else if (block_done) begin
      fill_count_q <= fill_count_q + 7'd1;
    end
  end

  // Side state shared with the feeder
  logic [1:0]      side_full_q;
  logic [1:0][7:0] side_blocks_q;
  logic [1:0]      side_last_q;
  logic [1:0][1:0] side_enables_q;

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic filling;

    assign filling = fill_side_q == 1'(s);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        side_full_q[s] <= 1'b0;
      end else if (filling && (side_close || flush_close)) begin
        side_full_q[s] <= 1'b1;
      end else if (side_release[s]) begin
        side_full_q[s] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        side_blocks_q[s] <= 8'd0;
        side_last_q[s] <= 1'b0;
      end else if (filling && side_close) begin
        side_blocks_q[s] <= {1'b0, fill_count_q} + 8'd1;
        side_last_q[s] <= head_last;
      end else if (filling && flush_close) begin
        side_blocks_q[s] <= {1'b0, fill_count_q};
        side_last_q[s] <= 1'b0;
      end
    end

    // Take the enables with the side's first beat
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        side_enables_q[s] <= 2'b11;
      end else if (filling && write_go && at_boundary && fill_count_q == 7'd0) begin
        side_enables_q[s] <= head_enables;
      end
    end
  end

  assign side_full = side_full_q;
  assign side_blocks = side_blocks_q;
  assign side_last = side_last_q;
  assign side_enables = side_enables_q;

  // Flush covers the beats already accepted, then waits for a block boundary
  logic [1:0] beats_waiting;

  assign beats_waiting = {1'b0, port_valid} + fifo_count_q - {1'b0, consume};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_pending_q <= 1'b0;
      flush_beats_q <= 2'd0;
    end else if (flush) begin
      flush_pending_q <= 1'b1;
      flush_beats_q <= beats_waiting;
    end else if (flush_act) begin
      flush_pending_q <= 1'b0;
    end else if (consume && flush_beats_q != 2'd0) begin
      flush_beats_q <= flush_beats_q - 2'd1;
    end
  end

  // Count events at the port
  logic port_phase_q;
  logic block_event;
  logic error_event;
  logic stall_event;

  assign block_event = port_valid && (port_phase_q || in_last_q);
  assign error_event = port_valid && !port_phase_q && in_last_q;
  assign stall_event = in_valid_q && !ready_last_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_phase_q <= 1'b0;
    end else if (port_valid) begin
      port_phase_q <= !port_phase_q && !in_last_q;
    end
  end

  // Register the events once more
  // Every counter counts two edges after its event, like the collector's, whose events cross the die.
  // Neither a clear nor a reset reaches these registers,
  // because the counters themselves are held in both.
  logic block_event_q;
  logic error_event_q;
  logic stall_event_q;

  always_ff @(posedge core_clk) begin
    block_event_q <= block_event;
    error_event_q <= error_event;
    stall_event_q <= stall_event;
  end

  logic [31:0] blocks_in_q;
  logic [31:0] protocol_errors_q;
  logic [31:0] stall_cycles_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      blocks_in_q <= 32'd0;
      protocol_errors_q <= 32'd0;
      stall_cycles_q <= 32'd0;
    end else begin
      blocks_in_q <= blocks_in_q + {31'd0, block_event_q};
      protocol_errors_q <= protocol_errors_q + {31'd0, error_event_q};
      stall_cycles_q <= stall_cycles_q + {31'd0, stall_event_q};
    end
  end

  assign blocks_in = blocks_in_q;
  assign protocol_errors = protocol_errors_q;
  assign stall_cycles = stall_cycles_q;

  // Status
  assign pending = fill_count_q != 7'd0;
  assign partial = port_phase_q;
  // Register the idle flag
  // Every unit registers its flag at the same edge, so their AND at the top never shows a block that is moving
  // between two units as idle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !port_valid && fifo_empty && !port_phase_q && fill_count_q == 7'd0 && at_boundary && side_full_q == 2'b00;
    end
  end

endmodule
