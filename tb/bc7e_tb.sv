// Songkhla-BC7E top-level testbench
module bc7e_tb;

  import bc7e_pkg::LANES;
  import bc7e_pkg::NUM_TILES;

  // run sizes
  localparam int MAX_EDGES = 200000;
  localparam int MAX_SIDES = 16384;
  localparam int MAX_REQUESTS = 8192;
  localparam int MAX_ERRORS = 12;
  localparam int SIDE_BLOCKS = 128;
  localparam int QUIET_CYCLES = 64;
  localparam int POWER_UP_CYCLES = 32;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int STUCK_LIMIT = 6000;
  localparam int STATUS_SETTLE = 6;

  // vector table: random, workload, edge and half sets one after another
  localparam int RANDOM_BASE = 0;
  localparam int RANDOM_COUNT = 384;
  localparam int WORKLOAD_BASE = 384;
  localparam int WORKLOAD_COUNT = 256;
  localparam int EDGE_BASE = 640;
  localparam int EDGE_COUNT = 128;
  localparam int HALF_BASE = 768;
  localparam int HALF_COUNT = 64;
  localparam int VECTOR_COUNT = 832;

  // beat kinds
  localparam int FIRST_BEAT = 0;
  localparam int SECOND_BEAT = 1;
  localparam int LONE_BEAT = 2;

  // side states
  localparam int SIDE_OPEN = 0;
  localparam int SIDE_HANDED = 1;
  localparam int SIDE_UNCERTAIN = 2;

  // counters in register order
  localparam int COUNT_BLOCKS_IN = 0;
  localparam int COUNT_BLOCKS_OUT = 1;
  localparam int COUNT_STALL = 2;
  localparam int COUNT_MODE4 = 3;
  localparam int COUNT_MODE5 = 4;
  localparam int COUNT_PROTOCOL = 5;

  // register addresses
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_BLOCKS_IN = 8'h0C;
  localparam logic [7:0] ADDR_BLOCKS_OUT = 8'h10;
  localparam logic [7:0] ADDR_STALL_CYCLES = 8'h14;

  // CONTROL bits
  localparam logic [31:0] CONTROL_FLUSH = 32'h4;
  localparam logic [31:0] CONTROL_CLEAR = 32'h8;

  // output ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_RUNS = 3;

  // epoch kinds of the counter model
  localparam int EPOCH_CLEAR = 0;
  localparam int EPOCH_RESET = 1;

  typedef struct {
    logic [255:0] data;
    bit           last;
    int           vector;
    int           kind;
  } beat_t;

  typedef struct {
    int vector;
    bit last;
    int side;
    int number;
    int first_edge;
  } expected_t;

  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          not_before;
    int          address_delay;
    int          data_delay;
    int          response_delay;
    bit          settled;
    bit          address_done;
    bit          data_done;
    bit          response_seen;
    bit          done;
    bit          aborted;
    int          response_edge;
    int          handshake_edge;
    logic [31:0] read_data;
    logic [1:0]  response;
  } request_t;

  // ports
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  bc7e_top dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // run settings
  string test_name;
  int    seed;
  int    max_edges;
  real   period_ns;
  int    errors;
  bit    running;

  // clock edges: edge p is the p-th rising core_clk edge, and cfg_clk rises with the even ones
  int edge_count;

  // vectors: [511:0] block, [639:512] both modes, [767:640] mode 4 only, [895:768] mode 5 only
  logic [895:0] vectors [0:VECTOR_COUNT-1];

  // random numbers
  int unsigned random_state;

  // stream input agent
  beat_t in_queue[$];
  bit    in_presenting;
  int    in_not_before;
  int    in_gap;
  int    in_gap_percent;
  int    in_gap_max;
  int    in_stall_run;

  // stream output agent
  int          out_ready_mode;
  int          out_ready_percent;
  bit          out_hold;
  logic [127:0] out_hold_data;
  bit          out_hold_last;
  int          out_count;
  int          out_last_number;
  int          out_stuck;
  int          out_edges[$];

  // input model
  expected_t expected[$];
  bit        pair_pending;
  int        pair_vector;
  int        pair_edge;
  int        block_number;
  int        side_current;
  int        side_next;
  bit        side_open;
  int        side_count;
  bit        boundary_unknown;
  bit        flush_on_completion;
  bit        flush_quiet;
  int        quiet_until;
  int        flush_cover_number;
  int        side_first_edge [0:MAX_SIDES-1];
  byte       side_state [0:MAX_SIDES-1];
  int        sent_blocks;
  int        protocol_blocks;

  // event history by edge, one bit per counter
  byte unsigned events [0:MAX_EDGES-1];
  bit           partial_history [0:MAX_EDGES-1];
  int           last_transfer_edge;

  // STATUS history by edge: the acceptance edge of the oldest beat or block not yet out (-1 for none), and
  // the complete blocks of the open side (-1 when not known)
  int      oldest_history [0:MAX_EDGES-1];
  shortint open_history [0:MAX_EDGES-1];
  int      flush_edge;
  int      status_checks;

  // blocks pushed since the last core reset, which is the collector slot of the next block modulo 512
  int pushed_count;

  // counter epochs
  int epoch_kind[$];
  int epoch_start[$];
  int epoch_fall[$];
  int epoch_rise[$];

  // CONTROL enables history
  int         control_edge[$];
  logic [1:0] control_value[$];

  // core reset schedule and history
  int core_fall_at;
  int core_rise_at;
  int core_fall_edge;
  int core_rise_edge;

  // register reset schedule and history
  int cfg_fall_at;
  int cfg_rise_at;
  int cfg_fall_edge;
  int cfg_first_edge;
  int cfg_release_edge;

  // AXI4-Lite master
  request_t    requests [0:MAX_REQUESTS-1];
  int          request_count;
  int          write_order[$];
  int          read_order[$];
  int          aw_presenting;
  int          w_presenting;
  int          ar_presenting;
  bit          axil_random;
  bit          prev_awready;
  bit          prev_wready;
  bit          prev_arready;
  bit          b_hold;
  logic [1:0]  b_hold_resp;
  bit          r_hold;
  logic [31:0] r_hold_data;
  logic [1:0]  r_hold_resp;
  int          axil_judge_from;

  // blocks whose side took enables that had changed by the time they left
  int blocks_old_enables;

  // ---------------------------------------------------------------------------------------------
  // Reporting

  function automatic void note(string text);
    $display("[edge %0d] %s", edge_count, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("[edge %0d] ERROR: %s", edge_count, text);
    if (errors >= MAX_ERRORS) begin
      $display("[edge %0d] too many errors, stopping", edge_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string offset_text(int value);
    return value >= 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Random numbers (xorshift, independent of the simulator's seeding)

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next_random() % limit);
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Vectors

  function automatic logic [127:0] encoding_for(int vector, logic [1:0] enables);
    case (enables)
      2'b01: return vectors[vector][767:640];
      2'b10: return vectors[vector][895:768];
      default: return vectors[vector][639:512];
    endcase
  endfunction

  function automatic bit valid_encoding(logic [127:0] block);
    return block[4:0] == 5'b10000 || block[5:0] == 6'b100000;
  endfunction

  task automatic load_vectors();
    int bad;
    for (int i = 0; i < VECTOR_COUNT; i++) begin
      vectors[i] = '0;
    end
    $readmemh("tests/cases/random.hex", vectors, RANDOM_BASE, RANDOM_BASE + RANDOM_COUNT - 1);
    $readmemh("tests/cases/workload.hex", vectors, WORKLOAD_BASE, WORKLOAD_BASE + WORKLOAD_COUNT - 1);
    $readmemh("tests/cases/edge.hex", vectors, EDGE_BASE, EDGE_BASE + EDGE_COUNT - 1);
    $readmemh("tests/cases/half.hex", vectors, HALF_BASE, HALF_BASE + HALF_COUNT - 1);

    // Reject a missing or short file, because every entry holds three valid encodings
    bad = 0;
    for (int i = 0; i < VECTOR_COUNT; i++) begin
      if (!valid_encoding(vectors[i][639:512]) || !valid_encoding(vectors[i][767:640]) ||
          !valid_encoding(vectors[i][895:768])) begin
        bad++;
      end
    end
    if (bad != 0) begin
      fail($sformatf("%0d vector entries are missing or malformed", bad));
      $display("BENCH FAIL");
      $finish;
    end
    for (int i = HALF_BASE; i < HALF_BASE + HALF_COUNT; i++) begin
      if (vectors[i][255:0] != vectors[i][511:256]) begin
        fail($sformatf("half-set vector %0d does not repeat its first beat", i - HALF_BASE));
      end
    end
    note($sformatf("loaded %0d vectors", VECTOR_COUNT));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Models of the register and counter state

  function automatic logic [1:0] enables_at(int edge_index);
    logic [1:0] value;
    int         best;
    value = 2'b11;
    best = -1;
    foreach (control_edge[i]) begin
      if (control_edge[i] <= edge_index && control_edge[i] >= best) begin
        best = control_edge[i];
        value = control_value[i];
      end
    end
    return value;
  endfunction

  function automatic int latest_reset();
    int found;
    found = -1;
    foreach (epoch_kind[i]) begin
      if (epoch_kind[i] == EPOCH_RESET) begin
        found = i;
      end
    end
    return found;
  endfunction

  // Reset windows: a core reset falling before edge F acts from F+1, and its release is settled by R+8
  function automatic bit core_reset_window(int edge_index, int from_offset, int to_offset);
    foreach (epoch_kind[i]) begin
      if (epoch_kind[i] == EPOCH_RESET) begin
        if (edge_index >= epoch_fall[i] + from_offset &&
            (epoch_rise[i] < 0 || edge_index <= epoch_rise[i] + to_offset)) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic longint event_sum(int counter, int first, int last);
    longint total;
    total = 0;
    if (first < 0) begin
      first = 0;
    end
    for (int e = first; e <= last; e++) begin
      total += events[e][counter];
    end
    return total;
  endfunction

  // Range of a counter's value just after edge x
  task automatic counter_range(int counter, int x, output longint low, output longint high);
    int chosen;
    int start;
    chosen = -1;
    start = -1;
    foreach (epoch_kind[i]) begin
      int epoch_begin;
      epoch_begin = (epoch_kind[i] == EPOCH_RESET) ? epoch_fall[i] + 1 : epoch_start[i];
      if (epoch_begin <= x && epoch_begin >= start) begin
        start = epoch_begin;
        chosen = i;
      end
    end
    if (chosen < 0) begin
      low = 0;
      high = 0;
    end else if (epoch_kind[chosen] == EPOCH_CLEAR) begin
      low = event_sum(counter, epoch_start[chosen], x - 2);
      high = low;
    end else if (epoch_rise[chosen] < 0 || x <= epoch_rise[chosen]) begin
      low = 0;
      high = 0;
    end else begin
      low = event_sum(counter, epoch_rise[chosen] + 8, x - 2);
      high = event_sum(counter, epoch_rise[chosen], x - 2);
    end
  endtask

  // STATUS.CORE_RESET just after edge x: 0, 1, or 2 for either. A reset falling before edge F sets it at F,
  // the first edge after the fall.
  function automatic int core_reset_expected(int x);
    int result;
    result = 0;
    foreach (epoch_kind[i]) begin
      if (epoch_kind[i] == EPOCH_RESET) begin
        if (x >= epoch_fall[i] && (epoch_rise[i] < 0 || x <= epoch_rise[i])) begin
          return 1;
        end
        if (epoch_rise[i] >= 0 && x > epoch_rise[i] && x < epoch_rise[i] + 8) begin
          result = 2;
        end
      end
    end
    return result;
  endfunction

  // Judge IDLE and PENDING in traffic. A read returns the state just before its edge E, which must hold
  // the value that the port history had kept for the settling time up to edge E-1.
  task automatic check_status_history(logic [31:0] data, int response_edge);
    int  x;
    bit  held;
    bit  empty;
    bit  side_empty;
    bit  side_pending;
    x = response_edge - 1;
    if (x < POWER_UP_CYCLES + 8 + STATUS_SETTLE || core_reset_window(x, -1, 10)) begin
      return;
    end
    held = 1;
    empty = 1;
    side_empty = 1;
    side_pending = 1;
    for (int e = x - STATUS_SETTLE; e <= x; e++) begin
      held &= oldest_history[e] >= 0;
      empty &= oldest_history[e] < 0;
      side_empty &= open_history[e] == 0;

      // Two complete blocks cannot both wait in the input stage, so one of them is in the filling side
      side_pending &= open_history[e] >= 2;
    end

    if (held && data[1]) begin
      fail($sformatf("STATUS.IDLE read 1 at edge %0d while a beat accepted at edge %0d was held", response_edge,
                     oldest_history[x]));
    end
    if (empty && !data[1]) begin
      fail($sformatf("STATUS.IDLE read 0 at edge %0d with every block out", response_edge));
    end
    if (flush_edge < 0 || x < flush_edge - 4 || x > flush_edge + 16) begin
      if (side_empty && data[2]) begin
        fail($sformatf("STATUS.PENDING read 1 at edge %0d with no complete block in the open side", response_edge));
      end
      if (side_pending && !data[2]) begin
        fail($sformatf("STATUS.PENDING read 0 at edge %0d with %0d complete blocks in the open side", response_edge,
                       open_history[x]));
      end
    end
    status_checks++;
  endtask

  function automatic bit listed_address(logic [7:0] addr);
    return addr[7:2] <= 6'd8;
  endfunction

  // Check a read whose rvalid rose at cfg edge E
  task automatic check_read(int id, int response_edge, logic [31:0] data, logic [1:0] response);
    logic [7:0]  addr;
    logic [31:0] want;
    longint      low;
    longint      high;
    int          x;
    int          reset_bit;
    addr = requests[id].addr;
    x = response_edge - 1;
    if (!listed_address(addr)) begin
      if (response != 2'b10 || data != 32'h0) begin
        fail($sformatf("read of unlisted address 0x%02h gave %h resp %0d, expected 0 with SLVERR", addr, data, response));
      end
      return;
    end
    if (response != 2'b00) begin
      fail($sformatf("read of 0x%02h gave resp %0d, expected OKAY", addr, response));
    end
    case (addr[7:2])
      6'd0: begin
        want = {16'hBC7E, 8'h01, 8'(LANES)};
        if (data != want) begin
          fail($sformatf("ID read %h, expected %h", data, want));
        end
      end
      6'd1: begin
        want = {30'h0, enables_at(x)};
        if (data != want) begin
          fail($sformatf("CONTROL read %h at edge %0d, expected %h", data, response_edge, want));
        end
      end
      6'd2: begin
        if (data[31:4] != 28'h0) begin
          fail($sformatf("STATUS read %h has bits above 3 set", data));
        end
        reset_bit = core_reset_expected(x);
        if (reset_bit != 2 && data[0] != reset_bit[0]) begin
          fail($sformatf("STATUS.CORE_RESET read %0d at edge %0d, expected %0d", data[0], response_edge, reset_bit));
        end
        if (x >= 1 && data[3] != partial_history[x - 1]) begin
          fail($sformatf("STATUS.PARTIAL read %0d at edge %0d, expected %0d", data[3], response_edge, partial_history[x - 1]));
        end
        check_status_history(data, response_edge);
        if (requests[id].settled) begin
          bit idle;
          bit pending;
          idle = expected.size() == 0 && !pair_pending;
          pending = side_open && side_count > 0;
          if (data[1] != idle) begin
            fail($sformatf("STATUS.IDLE read %0d when settled, expected %0d", data[1], idle));
          end
          if (!boundary_unknown && data[2] != pending) begin
            fail($sformatf("STATUS.PENDING read %0d when settled, expected %0d", data[2], pending));
          end
        end
      end
      default: begin
        int counter;
        counter = int'(addr[7:2]) - 3;
        counter_range(counter, x, low, high);
        if (longint'(data) < low || longint'(data) > high) begin
          if (low == high) begin
            fail($sformatf("counter 0x%02h read %0d at edge %0d, expected %0d", addr, data, response_edge, low));
          end else begin
            fail($sformatf("counter 0x%02h read %0d at edge %0d, expected %0d to %0d", addr, data, response_edge, low, high));
          end
        end
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------------------------
  // Input model

  task automatic model_clear();
    expected.delete();
    pair_pending = 0;
    side_open = 0;
    side_count = 0;
    boundary_unknown = 0;
    flush_on_completion = 0;
    pushed_count = 0;
  endtask

  task automatic open_side(int p);
    side_current = side_next;
    side_next++;
    if (side_next >= MAX_SIDES) begin
      fail("side table full");
      side_next = 0;
    end
    side_first_edge[side_current] = p;
    side_state[side_current] = boundary_unknown ? SIDE_UNCERTAIN : SIDE_OPEN;
    side_open = 1;
    side_count = 0;
  endtask

  task automatic complete_block(int vector, bit last, int first_edge, int p);
    expected_t entry;
    entry.vector = vector;
    entry.last = last;
    entry.side = side_current;
    entry.number = block_number;
    entry.first_edge = first_edge;
    expected.push_back(entry);
    block_number++;
    side_count++;

    // Resynchronize the side model at the end of a frame after an uncertain flush
    if (boundary_unknown) begin
      if (last) begin
        side_open = 0;
        boundary_unknown = 0;
      end
      return;
    end

    if (last || side_count == SIDE_BLOCKS || flush_on_completion) begin
      side_state[side_current] = SIDE_HANDED;
      side_open = 0;
      if (flush_on_completion) begin
        flush_on_completion = 0;
        quiet_until = p + QUIET_CYCLES;
      end
    end
  endtask

  task automatic accept_beat(beat_t beat, int p);
    if (p <= quiet_until) begin
      fail($sformatf("bench: a beat was sent inside the quiet window of a flush (edge %0d)", p));
    end
    last_transfer_edge = p;
    if (!pair_pending) begin
      if (!side_open) begin
        open_side(p);
      end
      if (beat.last) begin
        if (beat.kind != LONE_BEAT) begin
          fail("bench: a first beat with tlast that has no expected encoding");
        end
        events[p][COUNT_PROTOCOL] = 1'b1;
        events[p][COUNT_BLOCKS_IN] = 1'b1;
        protocol_blocks++;
        complete_block(beat.vector, 1'b1, p, p);
      end else begin
        if (beat.kind != FIRST_BEAT) begin
          fail("bench: beat pairing lost");
        end
        pair_pending = 1;
        pair_vector = beat.vector;
        pair_edge = p;
      end
    end else begin
      if (beat.kind != SECOND_BEAT || beat.vector != pair_vector) begin
        fail("bench: beat pairing lost");
      end
      events[p][COUNT_BLOCKS_IN] = 1'b1;
      pair_pending = 0;
      complete_block(beat.vector, beat.last, pair_edge, p);
    end
  endtask

  // A flush written with bvalid rising at W covers the beats accepted up to W+1
  task automatic flush_event(int w);
    int r;
    r = latest_reset();
    if (r >= 0 && w >= epoch_fall[r] - 1 && (epoch_rise[r] < 0 || w <= epoch_rise[r] + 5)) begin
      note($sformatf("flush at edge %0d falls in a core reset and has no effect", w));
      return;
    end
    flush_cover_number = block_number - 1 + (pair_pending ? 1 : 0);
    flush_edge = w;
    if (!side_open) begin
      note($sformatf("flush at edge %0d finds no open side", w));
      return;
    end
    if (boundary_unknown) begin
      return;
    end
    if (flush_quiet) begin
      if (pair_pending) begin
        flush_on_completion = 1;
        note($sformatf("flush at edge %0d waits for a second beat", w));
      end else begin
        side_state[side_current] = SIDE_HANDED;
        side_open = 0;
        quiet_until = w + 1 + QUIET_CYCLES;
        note($sformatf("flush at edge %0d hands over %0d blocks", w, side_count));
      end
    end else begin
      side_state[side_current] = SIDE_UNCERTAIN;
      boundary_unknown = 1;
      note($sformatf("flush at edge %0d in traffic, side boundary open until the frame ends", w));
    end
  endtask

  task automatic clear_event(int w);
    int r;
    r = latest_reset();
    if (r >= 0 && w >= epoch_fall[r] - 1 && (epoch_rise[r] < 0 || w <= epoch_rise[r] + 5)) begin
      note($sformatf("counter clear at edge %0d falls in a core reset and has no effect", w));
      return;
    end
    epoch_kind.push_back(EPOCH_CLEAR);
    epoch_start.push_back(w + 1);
    epoch_fall.push_back(-1);
    epoch_rise.push_back(-1);
  endtask

  // A write takes effect at the cfg edge W at which bvalid rises
  task automatic apply_write(int id, int w);
    logic [7:0]  addr;
    logic [31:0] data;
    addr = requests[id].addr;
    data = requests[id].data;
    if (addr[7:2] != 6'd1 || !requests[id].strb[0]) begin
      return;
    end
    control_edge.push_back(w);
    control_value.push_back(data[1:0]);
    if (data[2]) begin
      flush_event(w);
    end
    if (data[3]) begin
      clear_event(w);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reset drivers

  task automatic reset_step(int p);
    if (p == core_fall_at) begin
      core_rst_n = 1'b0;
      core_fall_edge = p;
      core_rise_edge = -1;
      epoch_kind.push_back(EPOCH_RESET);
      epoch_start.push_back(p + 1);
      epoch_fall.push_back(p);
      epoch_rise.push_back(-1);
      note("core_rst_n falls");
    end
    if (p == core_rise_at) begin
      core_rst_n = 1'b1;
      core_rise_edge = p;
      epoch_rise[latest_reset()] = p;
      note("core_rst_n rises");
    end
    if (p == cfg_fall_at) begin
      cfg_rst_n = 1'b0;
      cfg_fall_edge = p;
      cfg_first_edge = p + (p % 2);
      cfg_release_edge = -1;
      control_edge.push_back(cfg_first_edge + 2);
      control_value.push_back(2'b11);
      note("cfg_rst_n falls");
    end
    if (p == cfg_rise_at) begin
      cfg_rst_n = 1'b1;
      cfg_release_edge = p + (p % 2);
      note("cfg_rst_n rises");
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master, stepped before every cfg_clk edge

  function automatic int eligible(ref int order[$], input int which);
    // which: 0 address, 1 data
    for (int i = 0; i < order.size() && i < 2; i++) begin
      int id;
      id = order[i];
      if (which == 0 && !requests[id].address_done) begin
        return id;
      end
      if (which == 1 && requests[id].write && !requests[id].data_done) begin
        return id;
      end
    end
    return -1;
  endfunction

  task automatic axil_abort();
    foreach (write_order[i]) begin
      requests[write_order[i]].aborted = 1;
      requests[write_order[i]].done = 1;
    end
    foreach (read_order[i]) begin
      requests[read_order[i]].aborted = 1;
      requests[read_order[i]].done = 1;
    end
    write_order.delete();
    read_order.delete();
    aw_presenting = -1;
    w_presenting = -1;
    ar_presenting = -1;
    b_hold = 0;
    r_hold = 0;
    note("AXI4-Lite transactions in progress dropped by the register reset");
  endtask

  task automatic axil_step(int p);
    bit          awready;
    bit          wready;
    bit          arready;
    bit          bvalid;
    bit          rvalid;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    bit          judge;
    bit          quiet;
    bit          ready_quiet;
    bit          starting;
    int          id;

    awready = s_axil_awready;
    wready = s_axil_wready;
    arready = s_axil_arready;
    bvalid = s_axil_bvalid;
    rvalid = s_axil_rvalid;
    bresp = s_axil_bresp;
    rresp = s_axil_rresp;
    rdata = s_axil_rdata;
    judge = p >= axil_judge_from;

    // Drop the transactions that the register reset discards
    if (cfg_fall_edge >= 0 && p == cfg_first_edge + 4) begin
      axil_abort();
    end

    // Response valids stay low from the second edge of a register reset until the third edge after it
    quiet = cfg_fall_edge >= 0 && p >= cfg_first_edge + 4 &&
            (cfg_release_edge < 0 || p <= cfg_release_edge + 4);
    if (judge && quiet && (bvalid || rvalid)) begin
      fail("AXI4-Lite response valid high during the register reset");
    end

    // Readies stay low from port edge 2 of a register reset to edge 4 after its release
    // Bench edges cfg_first_edge and cfg_release_edge are port edge 1 after the fall and after the rise, and p
    // is the cfg_clk edge of the handshake, so the window runs from cfg_first_edge + 2 to cfg_release_edge + 6.
    ready_quiet = cfg_fall_edge >= 0 && p >= cfg_first_edge + 2 &&
                  (cfg_release_edge < 0 || p <= cfg_release_edge + 6);
    if (judge && ready_quiet && (awready || wready || arready)) begin
      fail("AXI4-Lite ready high during the register reset");
    end

    // Readies last one cycle and only while no transaction of their kind is in progress
    if (judge && !quiet) begin
      if (awready && prev_awready) begin
        fail("s_axil_awready high in two cycles in a row");
      end
      if (wready && prev_wready) begin
        fail("s_axil_wready high in two cycles in a row");
      end
      if (arready && prev_arready) begin
        fail("s_axil_arready high in two cycles in a row");
      end
      if (write_order.size() > 0) begin
        if (awready && requests[write_order[0]].address_done) begin
          fail("s_axil_awready high while a write is in progress");
        end
        if (wready && requests[write_order[0]].data_done) begin
          fail("s_axil_wready high while a write is in progress");
        end
      end
      if (read_order.size() > 0 && arready && requests[read_order[0]].address_done) begin
        fail("s_axil_arready high while a read is in progress");
      end
    end
    prev_awready = awready;
    prev_wready = wready;
    prev_arready = arready;

    starting = cfg_rst_n && !(cfg_fall_edge >= 0 && p >= cfg_first_edge && cfg_release_edge < 0);

    // Write address
    if (aw_presenting < 0 && starting) begin
      id = eligible(write_order, 0);
      if (id >= 0 && requests[id].not_before <= p) begin
        if (requests[id].address_delay > 0) begin
          requests[id].address_delay--;
        end else begin
          aw_presenting = id;
        end
      end
    end
    s_axil_awvalid = aw_presenting >= 0;
    s_axil_awaddr = aw_presenting >= 0 ? requests[aw_presenting].addr : 8'(next_random());
    if (aw_presenting >= 0 && awready) begin
      if (write_order[0] != aw_presenting) begin
        fail("write address accepted before the previous write response was taken");
      end
      if (ready_quiet) begin
        fail("write address accepted during the register reset");
      end
      requests[aw_presenting].address_done = 1;
      requests[aw_presenting].handshake_edge = p > requests[aw_presenting].handshake_edge ? p : requests[aw_presenting].handshake_edge;
      aw_presenting = -1;
    end

    // Write data
    if (w_presenting < 0 && starting) begin
      id = eligible(write_order, 1);
      if (id >= 0 && requests[id].not_before <= p) begin
        if (requests[id].data_delay > 0) begin
          requests[id].data_delay--;
        end else begin
          w_presenting = id;
        end
      end
    end
    s_axil_wvalid = w_presenting >= 0;
    s_axil_wdata = w_presenting >= 0 ? requests[w_presenting].data : next_random();
    s_axil_wstrb = w_presenting >= 0 ? requests[w_presenting].strb : 4'(next_random());
    if (w_presenting >= 0 && wready) begin
      if (write_order[0] != w_presenting) begin
        fail("write data accepted before the previous write response was taken");
      end
      if (ready_quiet) begin
        fail("write data accepted during the register reset");
      end
      requests[w_presenting].data_done = 1;
      requests[w_presenting].handshake_edge = p > requests[w_presenting].handshake_edge ? p : requests[w_presenting].handshake_edge;
      w_presenting = -1;
    end

    // Read address
    if (ar_presenting < 0 && starting) begin
      id = eligible(read_order, 0);
      if (id >= 0 && requests[id].not_before <= p) begin
        if (requests[id].address_delay > 0) begin
          requests[id].address_delay--;
        end else begin
          ar_presenting = id;
        end
      end
    end
    s_axil_arvalid = ar_presenting >= 0;
    s_axil_araddr = ar_presenting >= 0 ? requests[ar_presenting].addr : 8'(next_random());
    if (ar_presenting >= 0 && arready) begin
      if (read_order[0] != ar_presenting) begin
        fail("read address accepted before the previous read data was taken");
      end
      if (ready_quiet) begin
        fail("read address accepted during the register reset");
      end
      requests[ar_presenting].address_done = 1;
      ar_presenting = -1;
    end

    // Write response
    s_axil_bready = 1'b1;
    if (judge && b_hold && !quiet && !(cfg_fall_edge >= 0 && p >= cfg_first_edge + 4)) begin
      if (!bvalid || bresp != b_hold_resp) begin
        fail("s_axil_bvalid or bresp changed before the response was taken");
      end
    end
    b_hold = 0;
    if (judge && bvalid && !quiet) begin
      if (write_order.size() == 0) begin
        fail("s_axil_bvalid with no write outstanding");
      end else begin
        id = write_order[0];
        if (!requests[id].response_seen) begin
          requests[id].response_seen = 1;
          requests[id].response_edge = p - 2;
          if (!requests[id].address_done || !requests[id].data_done) begin
            fail("write response before its address and data were accepted");
          end
          apply_write(id, p - 2);
        end
        if (requests[id].response_delay > 0) begin
          requests[id].response_delay--;
          s_axil_bready = 1'b0;
          b_hold = 1;
          b_hold_resp = bresp;
        end else begin
          requests[id].response = bresp;
          if (bresp != (listed_address(requests[id].addr) ? 2'b00 : 2'b10)) begin
            fail($sformatf("write of 0x%02h gave resp %0d", requests[id].addr, bresp));
          end
          requests[id].done = 1;
          void'(write_order.pop_front());
        end
      end
    end

    // Read data
    s_axil_rready = 1'b1;
    if (judge && r_hold && !quiet && !(cfg_fall_edge >= 0 && p >= cfg_first_edge + 4)) begin
      if (!rvalid || rresp != r_hold_resp || rdata != r_hold_data) begin
        fail("s_axil_rvalid, rdata or rresp changed before the data was taken");
      end
    end
    r_hold = 0;
    if (judge && rvalid && !quiet) begin
      if (read_order.size() == 0) begin
        fail("s_axil_rvalid with no read outstanding");
      end else begin
        id = read_order[0];
        if (!requests[id].response_seen) begin
          requests[id].response_seen = 1;
          requests[id].response_edge = p - 2;
          requests[id].read_data = rdata;
          requests[id].response = rresp;
          if (!requests[id].address_done) begin
            fail("read data before its address was accepted");
          end
          check_read(id, p - 2, rdata, rresp);
        end
        if (requests[id].response_delay > 0) begin
          requests[id].response_delay--;
          s_axil_rready = 1'b0;
          r_hold = 1;
          r_hold_data = rdata;
          r_hold_resp = rresp;
        end else begin
          requests[id].done = 1;
          void'(read_order.pop_front());
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stream input agent

  task automatic stream_in_step(int p);
    bit    ready;
    bit    judge;
    beat_t beat;
    ready = s_axis_tready;

    // Judge from edge 3, the first one after the power-up reset has reached the port registers
    // A gate-level run starts from random register values, and the reset falls before edge 1.
    judge = p >= 3;

    // Discard everything two edges after a core reset falls
    if (core_fall_edge >= 0 && p == core_fall_edge + 2) begin
      model_clear();
      in_queue.delete();
      in_presenting = 0;
    end

    // No transfer while the core is in reset, and ready again by the fifth edge after
    // A reset falling before bench edge F has F as its port edge 1, so the window from F + 1 starts at port
    // edge 2 and only a beat at edge 1 can still be taken. The ready is read at F just after the pin falls,
    // before its clear arrives, so the bench can count a beat at edge 1 that the port refused.
    if (judge && core_reset_window(p, 1, 3) && ready) begin
      fail("s_axis_tready high during the core reset");
    end
    if (judge && core_rise_edge >= 0 && p == core_rise_edge + 5 && !ready) begin
      fail("s_axis_tready not high by the fifth edge after the core reset");
    end

    if (!in_presenting && in_queue.size() > 0 && p >= in_not_before) begin
      if (in_gap > 0) begin
        in_gap--;
      end else begin
        in_presenting = 1;
      end
    end
    if (in_presenting) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = in_queue[0].data;
      s_axis_tlast = in_queue[0].last;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {8{next_random()}};
      s_axis_tlast = next_random() % 2 == 1;
    end

    events[p] = 8'h0;
    if (in_presenting && !ready) begin
      events[p][COUNT_STALL] = 1'b1;
      in_stall_run++;
    end else begin
      in_stall_run = 0;
    end
    if (in_presenting && ready) begin
      beat = in_queue.pop_front();
      in_presenting = 0;
      in_gap = chance(in_gap_percent) ? between(1, in_gap_max) : 0;
      if (judge && core_reset_window(p, 1, 3)) begin
        fail("beat accepted during the core reset");
      end else if (core_fall_edge >= 0 && p == core_fall_edge) begin
        note("beat accepted as the core reset falls, discarded");
      end else if (judge) begin
        accept_beat(beat, p);
      end
    end
    if (core_fall_edge >= 0 && (p == core_fall_edge || p == core_fall_edge + 1)) begin
      partial_history[p] = 1'b0;
    end else begin
      partial_history[p] = pair_pending;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stream output agent

  task automatic stream_out_step(int p);
    bit           valid;
    bit           last;
    logic [127:0] data;
    bit           judge;
    bit           ready;
    bit           window;
    expected_t    entry;
    logic [1:0]   enables;
    logic [127:0] want;

    valid = m_axis_tvalid;
    last = m_axis_tlast;
    data = m_axis_tdata;
    judge = p >= 3;
    window = core_reset_window(p, 2, 8);

    // Data stays while valid is not taken
    if (judge && out_hold && !window) begin
      if (!valid || data != out_hold_data || last != out_hold_last) begin
        fail("m_axis_tvalid, tdata or tlast changed before the block was taken");
      end
    end
    if (judge && core_reset_window(p, 2, 3) && valid) begin
      fail("m_axis_tvalid high during the core reset");
    end

    // Last is low while valid is low
    if (judge && !window && !valid && m_axis_tlast !== 1'b0) begin
      fail("m_axis_tlast not low while m_axis_tvalid is low");
    end

    // In runs, ready keeps its level and changes with the given chance in each cycle
    case (out_ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      READY_RUNS: ready = m_axis_tready ^ chance(out_ready_percent);
      default: ready = chance(out_ready_percent);
    endcase
    m_axis_tready = ready;

    if (judge && valid && expected.size() == 0) begin
      fail($sformatf("m_axis_tvalid high with no block expected (data %h)", data));
    end

    if (judge && valid && ready) begin
      last_transfer_edge = p;
      events[p][COUNT_BLOCKS_OUT] = 1'b1;
      events[p][COUNT_MODE4] = data[4:0] == 5'b10000;
      events[p][COUNT_MODE5] = data[5:0] == 6'b100000;
      out_edges.push_back(p);
      out_count++;
      if (expected.size() > 0) begin
        entry = expected.pop_front();
        out_last_number = entry.number;
        enables = enables_at(side_first_edge[entry.side]);
        want = encoding_for(entry.vector, enables);
        if (side_state[entry.side] == SIDE_UNCERTAIN &&
            encoding_for(entry.vector, enables_at(entry.first_edge)) != want) begin
          fail("bench: enables changed while a side boundary was uncertain");
        end
        if (side_state[entry.side] == SIDE_OPEN) begin
          fail($sformatf("block %0d left before its side was handed over", entry.number));
        end
        if (data != want) begin
          fail($sformatf("block %0d (vector %0d, enables %b): got %h, expected %h",
                         entry.number, entry.vector, enables, data, want));
        end
        if (last != entry.last) begin
          fail($sformatf("block %0d: m_axis_tlast %0d, expected %0d", entry.number, last, entry.last));
        end
        if (enables_at(side_first_edge[entry.side]) != enables_at(p)) begin
          blocks_old_enables++;
        end
      end
    end

    // No progress on a handed-over block while the output is ready
    if (judge && !(valid && ready) && ready && expected.size() > 0 &&
        side_state[expected[0].side] == SIDE_HANDED) begin
      out_stuck++;
      if (out_stuck == STUCK_LIMIT) begin
        fail($sformatf("no block out for %0d ready cycles (block %0d waiting)", STUCK_LIMIT, expected[0].number));
      end
    end else if (valid && ready) begin
      out_stuck = 0;
    end

    out_hold = valid && !ready;
    out_hold_data = data;
    out_hold_last = last;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Per-cycle step, half a period before each core_clk edge

  task automatic step();
    int p;
    p = edge_count;
    if (p >= max_edges) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_edges));
      $display("BENCH FAIL");
      $finish;
    end
    reset_step(p);
    if (p % 2 == 0) begin
      axil_step(p);
    end
    stream_in_step(p);
    stream_out_step(p);
    record_status(p);
  endtask

  task automatic record_status(int p);
    if (expected.size() > 0) begin
      oldest_history[p] = expected[0].first_edge;
    end else if (pair_pending) begin
      oldest_history[p] = pair_edge;
    end else begin
      oldest_history[p] = -1;
    end
    if (!side_open) begin
      open_history[p] = 0;
    end else if (boundary_unknown) begin
      open_history[p] = -1;
    end else begin
      open_history[p] = shortint'(side_count);
    end
  endtask

  always @(negedge core_clk) begin
    if (running) begin
      step();
    end
  end

  // Clocks: both rise in the same time step, cfg_clk with every even core_clk edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9398;
    end
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      core_clk = 1'b1;
      cfg_clk = edge_count % 2 == 1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Program helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Returns after edge p
  task automatic wait_edge(int p);
    while (edge_count <= p) begin
      @(posedge core_clk);
    end
  endtask

  function automatic int next_cfg_edge(int p);
    return p + (p % 2);
  endfunction

  function automatic int issue(bit write, logic [7:0] addr, logic [31:0] data, logic [3:0] strb, int not_before);
    int id;
    id = request_count;
    request_count++;
    if (request_count >= MAX_REQUESTS) begin
      fail("request table full");
      request_count = 0;
    end
    requests[id] = '{default: 0};
    requests[id].write = write;
    requests[id].addr = addr;
    requests[id].data = data;
    requests[id].strb = strb;
    requests[id].not_before = not_before;
    if (axil_random) begin
      requests[id].address_delay = chance(50) ? 0 : between(1, 3);
      requests[id].data_delay = chance(50) ? 0 : between(1, 3);
      requests[id].response_delay = chance(60) ? 0 : between(1, 3);
    end
    if (write) begin
      write_order.push_back(id);
    end else begin
      read_order.push_back(id);
    end
    return id;
  endfunction

  task automatic wait_request(int id);
    while (!requests[id].done) begin
      @(posedge core_clk);
    end
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int id;
    id = issue(1'b1, addr, data, strb, 0);
    wait_request(id);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    int id;
    id = issue(1'b0, addr, 32'h0, 4'h0, 0);
    wait_request(id);
    data = requests[id].read_data;
  endtask

  task automatic wait_axil_idle();
    while (write_order.size() > 0 || read_order.size() > 0) begin
      @(posedge core_clk);
    end
  endtask

  // Read every counter and STATUS once the ports have been quiet
  task automatic check_settled();
    int id;
    wait_axil_idle();
    while (edge_count < last_transfer_edge + 24) begin
      @(posedge core_clk);
    end
    id = issue(1'b0, ADDR_STATUS, 32'h0, 4'h0, 0);
    requests[id].settled = 1;
    for (int a = 3; a <= 8; a++) begin
      void'(issue(1'b0, 8'(a * 4), 32'h0, 4'h0, 0));
    end
    wait_axil_idle();
  endtask

  task automatic push_beat(logic [255:0] data, bit last, int vector, int kind);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.vector = vector;
    beat.kind = kind;
    in_queue.push_back(beat);
  endtask

  task automatic push_block(int vector, bit last);
    push_beat(vectors[vector][255:0], 1'b0, vector, FIRST_BEAT);
    push_beat(vectors[vector][511:256], last, vector, SECOND_BEAT);
    sent_blocks++;
    pushed_count++;
  endtask

  task automatic push_first(int vector);
    push_beat(vectors[vector][255:0], 1'b0, vector, FIRST_BEAT);
  endtask

  task automatic push_second(int vector, bit last);
    push_beat(vectors[vector][511:256], last, vector, SECOND_BEAT);
    sent_blocks++;
    pushed_count++;
  endtask

  // A first beat with tlast, stored as a block whose second half repeats the first
  task automatic push_lone(int half);
    int vector;
    vector = HALF_BASE + half % HALF_COUNT;
    push_beat(vectors[vector][255:0], 1'b1, vector, LONE_BEAT);
    sent_blocks++;
    pushed_count++;
  endtask

  task automatic wait_sent();
    while (in_queue.size() > 0 || in_presenting) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_drained(int limit);
    int start;
    int scaled;

    // scale the limit to the encode rate, which is set for two lanes
    scaled = LANES < 2 ? limit * 2 : limit;
    start = edge_count;
    while (expected.size() > 0 || in_queue.size() > 0 || in_presenting) begin
      if (edge_count - start > scaled) begin
        fail($sformatf("%0d blocks still expected after %0d cycles", expected.size(), scaled));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // Checks that the blocks of the open side stay in the input buffer
  task automatic expect_held(int cycles, int held);
    wait_cycles(cycles);
    if (expected.size() < held) begin
      fail($sformatf("%0d blocks expected to wait, %0d left", held, expected.size()));
    end
  endtask

  // Waits until a flush's covered blocks have left
  task automatic expect_covered_out(int limit);
    int start;
    start = edge_count;
    while (out_last_number < flush_cover_number) begin
      if (edge_count - start > limit) begin
        fail($sformatf("blocks up to %0d were covered by a flush but are not out after %0d cycles",
                       flush_cover_number, limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // Frames of random length over a run of vectors, some ending on a lone first beat
  task automatic push_frames(int first, int count, int shortest, int longest, int lone_percent, ref int half);
    int remaining;
    int vector;
    vector = first;
    remaining = count;
    while (remaining > 0) begin
      int length;
      bit lone;
      length = between(shortest, longest);
      if (length > remaining) begin
        length = remaining;
      end
      lone = chance(lone_percent);
      for (int i = 0; i < length; i++) begin
        push_block(vector, i == length - 1 && !lone);
        vector++;
      end
      if (lone) begin
        push_lone(half);
        half++;
      end
      remaining -= length;
    end
  endtask

  // Frames of random length over a set of vectors, taken from a start index and wrapping at the set's end
  task automatic push_set_frames(int base, int size, int start, int count, int shortest, int longest,
                                 int lone_percent, ref int half);
    int remaining;
    int index;
    index = start;
    remaining = count;
    while (remaining > 0) begin
      int length;
      bit lone;
      length = between(shortest, longest);
      if (length > remaining) begin
        length = remaining;
      end
      lone = chance(lone_percent);
      for (int i = 0; i < length; i++) begin
        push_block(base + index % size, i == length - 1 && !lone);
        index++;
      end
      if (lone) begin
        push_lone(half);
        half++;
      end
      remaining -= length;
    end
  endtask

  // Frames that end exactly on the collector slots of one parity
  task automatic push_parity_frames(int base, int size, int start, int count, int parity);
    for (int i = 0; i < count; i++) begin
      push_block(base + (start + i) % size, pushed_count % 2 == parity);
    end
  endtask

  // Bursts of 16 blocks into an idle array. The feeder gives a block to the lowest tile with a credit, so
  // block i of a burst lands in tile i / 2, and rotating each group by two per pass takes every vector
  // through one more tile. Odd groups are rotated one further, so that they go first into their tile.
  task automatic sweep_tiles(int base, int count, bit lone, int end_percent, int passes);
    for (int r = 0; r < passes; r++) begin

      // Move the collector slots by one halfway, so that the second half sees the other slot parity
      if (r == passes / 2) begin
        wait_drained(3000);
        push_block(EDGE_BASE, 1'b1);
      end
      for (int g = 0; g < count / 16; g++) begin
        wait_drained(3000);
        for (int i = 0; i < 16; i++) begin
          int vector;
          vector = base + g * 16 + (i + 2 * r + g % 2) % 16;
          if (lone) begin
            push_lone(vector - HALF_BASE);
          end else begin
            push_block(vector, i == 15 || chance(end_percent));
          end
        end
      end
      note($sformatf("sweep: pass %0d of %0d sent, %0d blocks out so far", r + 1, passes, out_count));
    end
    wait_drained(3000);
  endtask

  task automatic set_stalls(int in_percent, int in_max, int ready_mode, int ready_percent);
    in_gap_percent = in_percent;
    in_gap_max = in_max;
    out_ready_mode = ready_mode;
    out_ready_percent = ready_percent;
  endtask

  // Core reset of the given length, falling before edge p
  task automatic core_reset_at(int p, int length);
    core_fall_at = p;
    core_rise_at = p + length;
  endtask

  task automatic cfg_reset_at(int p, int length);
    cfg_fall_at = p;
    cfg_rise_at = p + length;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  task automatic power_up();
    core_reset_at(0, POWER_UP_CYCLES);
    cfg_reset_at(0, POWER_UP_CYCLES);

    // Assert both resets a quarter period in, so that the synchronizers see a falling edge
    // A gate-level run starts from random register values, and a reset that is low from time 0 clears no
    // synchronizer until its first clock edge.
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_fall_edge = 0;
    core_rise_edge = -1;
    epoch_kind.push_back(EPOCH_RESET);
    epoch_start.push_back(1);
    epoch_fall.push_back(0);
    epoch_rise.push_back(-1);
    cfg_fall_edge = 0;
    cfg_first_edge = 0;
    cfg_release_edge = -1;
    control_edge.push_back(0);
    control_value.push_back(2'b11);
    running = 1;
    wait_edge(8);
    $asserton;
    wait_edge(POWER_UP_CYCLES + 8);
    note("both resets released after power-up");
  endtask

  task automatic run_workload();
    int first;
    int last;
    real per_block;
    int round_cycles;
    int off_round;
    int first_off;
    note("workload: 256 blocks in frames of 64 at full input rate, output always ready");
    set_stalls(0, 0, READY_HIGH, 100);
    for (int frame = 0; frame < 4; frame++) begin
      for (int i = 0; i < 64; i++) begin
        push_block(WORKLOAD_BASE + frame * 64 + i, i == 63);
      end
    end

    // Read counters while the array runs
    while (out_count < 100) begin
      @(posedge core_clk);
    end
    for (int a = 3; a <= 8; a++) begin
      void'(issue(1'b0, 8'(a * 4), 32'h0, 4'h0, 0));
    end
    void'(issue(1'b0, ADDR_STATUS, 32'h0, 4'h0, 0));
    wait_drained(20000);

    // Steady state excludes the first 32 and the last 16 blocks, and spans whole rounds of the tiles
    first = 32;
    last = first + (out_edges.size() - 17 - first) / NUM_TILES * NUM_TILES;
    if (last > first) begin
      per_block = real'(out_edges[last] - out_edges[first]) / real'(last - first);
      $display("FIGURE cycles_per_block %0.2f", per_block);
      $display("FIGURE lanes %0d", LANES);
      if (per_block > 48.0 / real'(LANES) + 0.25) begin
        fail($sformatf("steady state %0.2f cycles a block, the specification gives %0.2f", per_block, 48.0 / real'(LANES)));
      end

      // Check the rate block by block, one round of the tiles apart
      // Every tile runs a fixed schedule in steady state, so a block that leaves a cycle late or early shows
      // here even when the average above stays at the rate.
      round_cycles = NUM_TILES * 48 / LANES;
      off_round = 0;
      first_off = -1;
      for (int n = first; n + NUM_TILES <= last; n++) begin
        if (out_edges[n + NUM_TILES] - out_edges[n] != round_cycles) begin
          off_round++;
          if (first_off < 0) begin
            first_off = n;
          end
        end
      end
      note($sformatf("workload: %0d of %0d blocks left %0d cycles after the block %0d places earlier",
                     last - first - NUM_TILES + 1 - off_round, last - first - NUM_TILES + 1, round_cycles, NUM_TILES));
      if (off_round > 0) begin
        fail($sformatf("%0d blocks in steady state off the round of %0d cycles, first block %0d at %0d cycles after block %0d",
                       off_round, round_cycles, first_off + NUM_TILES,
                       out_edges[first_off + NUM_TILES] - out_edges[first_off], first_off));
      end
    end else begin
      fail("too few blocks out to measure the steady state");
    end
  endtask

  // Random register traffic until the flag drops
  bit background_run;

  // STATUS reads in every run, judged against the history of the ports
  bit status_polling;

  task automatic poll_status();
    while (status_polling) begin
      wait_cycles(between(20, 80));
      if (status_polling && read_order.size() == 0 && cfg_rst_n) begin
        void'(issue(1'b0, ADDR_STATUS, 32'h0, 4'h0, 0));
      end
    end
  endtask

  task automatic background_axil(int gap, bit enables_writes, bit clears);
    while (background_run) begin
      int kind;
      wait_cycles(between(gap / 2, gap));
      if (!background_run) begin
        break;
      end
      kind = below(10);
      if (kind < 5) begin
        void'(issue(1'b0, 8'(between(0, 9) * 4 + below(4)), 32'h0, 4'h0, 0));
      end else if (kind == 5) begin
        void'(issue(1'b0, 8'(between(9, 63) * 4), 32'h0, 4'h0, 0));
      end else if (kind == 6) begin
        void'(issue(1'b1, 8'(between(9, 63) * 4 + below(4)), next_random(), 4'hF, 0));
      end else if (kind == 7) begin
        int index;
        index = between(0, 7);
        index = index >= 1 ? index + 1 : index;
        void'(issue(1'b1, 8'(index * 4 + below(4)), next_random(), 4'hF, 0));
      end else if (kind == 8 && clears) begin
        void'(issue(1'b1, ADDR_CONTROL, {28'h0, CONTROL_CLEAR[3:0] | {2'b0, enables_at(edge_count)}}, 4'hF, 0));
      end else if (enables_writes) begin
        void'(issue(1'b1, ADDR_CONTROL | 8'(below(4)), {next_random() & 32'hFFFF_FFF3}, chance(80) ? 4'hF : 4'hE, 0));
        void'(issue(1'b0, ADDR_CONTROL, 32'h0, 4'h0, 0));
      end
    end
  endtask

  task automatic run_random();
    int order[$];
    int half;
    half = 0;
    note($sformatf("random: seed %0d, random blocks, stalls on both streams, random frames", seed));
    axil_random = 1;
    background_run = 1;
    fork
      background_axil(120, 1'b1, 1'b1);
    join_none

    // Five stall patterns, running past the 512 collector slots
    set_stalls(30, 4, READY_RANDOM, 70);
    push_set_frames(RANDOM_BASE, RANDOM_COUNT, 0, 128, 1, 40, 15, half);
    wait_sent();
    note("random: heavy output back-pressure");
    set_stalls(10, 2, READY_RANDOM, 15);
    push_set_frames(RANDOM_BASE, RANDOM_COUNT, 128, 128, 20, 200, 10, half);
    wait_sent();
    note("random: free output, bursty input");
    set_stalls(5, 30, READY_HIGH, 100);
    push_set_frames(RANDOM_BASE, RANDOM_COUNT, 256, 128, 1, 140, 10, half);
    wait_sent();

    // Bursts into an idle array finish out of order, so the drain waits for some slots and finds others filled
    note("random: bursts into an idle array, short frames");
    set_stalls(0, 0, READY_HIGH, 100);
    for (int sent = 0; sent < 128; ) begin
      int length;
      length = between(2, 20);
      wait_drained(4000);
      push_set_frames(RANDOM_BASE, RANDOM_COUNT, 384 + sent, length, 1, 4, 0, half);
      sent += length;
    end
    wait_sent();
    note("random: output ready half the time, frames of one to three blocks");
    set_stalls(15, 3, READY_RANDOM, 50);
    push_set_frames(RANDOM_BASE, RANDOM_COUNT, 512 + seed * 37, 160, 1, 3, 10, half);
    wait_drained(30000);
    background_run = 0;
  endtask

  task automatic run_edge();
    note("edge: every edge block through every tile with both modes, through half of them with each mode alone");
    set_stalls(0, 0, READY_HIGH, 100);
    sweep_tiles(EDGE_BASE, EDGE_COUNT, 1'b0, 40, NUM_TILES);
    reg_write(ADDR_CONTROL, 32'h1);
    note("edge: enables 01");
    sweep_tiles(EDGE_BASE, EDGE_COUNT, 1'b0, 20, NUM_TILES / 2);
    reg_write(ADDR_CONTROL, 32'h2);
    note("edge: enables 10");
    sweep_tiles(EDGE_BASE, EDGE_COUNT, 1'b0, 60, NUM_TILES / 2);
  endtask

  task automatic run_enables();
    int latency;
    int id;
    int start;
    int half;
    int vector;
    logic [1:0] cycle_values [5];
    half = 0;
    vector = RANDOM_BASE;
    cycle_values = '{2'b01, 2'b10, 2'b00, 2'b11, 2'b01};
    note("enables: mode enables changed in traffic, zero enables among them");
    set_stalls(0, 0, READY_HIGH, 100);

    // Measure the write latency from address to response
    start = next_cfg_edge(edge_count + 2);
    id = issue(1'b1, ADDR_CONTROL, 32'h3, 4'hF, start);
    wait_request(id);
    latency = requests[id].response_edge - start;
    note($sformatf("enables: CONTROL write takes effect %0d edges after its address", latency));

    // First beat of a side two edges before to two edges after the write takes effect
    for (int k = -2; k <= 2; k++) begin
      wait_drained(4000);
      start = next_cfg_edge(edge_count + 4);
      void'(issue(1'b1, ADDR_CONTROL, {30'h0, cycle_values[k + 2]}, 4'hF, start));
      in_not_before = start + latency + k;
      for (int i = 0; i < 3; i++) begin
        push_block(vector, i == 2);
        vector++;
      end
      wait_sent();
      note($sformatf("enables: side starts at W%s, enables %b before and %b after", offset_text(k),
                     enables_at(start + latency - 1), enables_at(start + latency)));
    end
    wait_drained(4000);
    in_not_before = 0;

    // Writes in traffic, with frames long enough for hand-overs at 128 blocks
    note("enables: writes at random times in traffic");
    axil_random = 1;
    set_stalls(20, 3, READY_RANDOM, 70);
    background_run = 1;
    fork
      background_axil(150, 1'b1, 1'b0);
    join_none
    push_frames(WORKLOAD_BASE, 200, 100, 180, 10, half);
    push_frames(RANDOM_BASE + 20, 100, 1, 30, 10, half);
    wait_sent();
    background_run = 0;
    wait_axil_idle();
    axil_random = 0;

    // Quiet flush inside a frame, then new enables for the rest of the frame
    note("enables: flush inside a frame, then new enables for the next side of the same frame");
    set_stalls(0, 0, READY_HIGH, 100);
    for (int i = 0; i < 5; i++) begin
      push_block(RANDOM_BASE + 120 + i, 1'b0);
    end
    wait_sent();
    wait_cycles(8);
    flush_quiet = 1;
    reg_write(ADDR_CONTROL, CONTROL_FLUSH | 32'h3);
    wait_cycles(QUIET_CYCLES + 4);
    reg_write(ADDR_CONTROL, 32'h0);
    for (int i = 0; i < 5; i++) begin
      push_block(RANDOM_BASE + 125 + i, 1'b0);
    end
    wait_sent();
    wait_cycles(8);

    // Flush and new enables in one write
    reg_write(ADDR_CONTROL, CONTROL_FLUSH | 32'h2);
    wait_cycles(QUIET_CYCLES + 4);
    for (int i = 0; i < 5; i++) begin
      push_block(RANDOM_BASE + 130 + i, i == 4);
    end
    wait_sent();
    flush_quiet = 0;

    // A write with strobe 0 clear changes nothing
    reg_write(ADDR_CONTROL, 32'h1, 4'hE);
    for (int i = 0; i < 4; i++) begin
      push_block(RANDOM_BASE + 135 + i, i == 3);
    end

    // A read and a write of CONTROL started together
    id = issue(1'b1, ADDR_CONTROL, 32'h1, 4'hF, next_cfg_edge(edge_count + 2));
    void'(issue(1'b0, ADDR_CONTROL, 32'h0, 4'h0, next_cfg_edge(edge_count + 2)));
    wait_request(id);
    for (int i = 0; i < 4; i++) begin
      push_block(RANDOM_BASE + 139 + i, i == 3);
    end
    wait_drained(8000);
    reg_write(ADDR_CONTROL, 32'h3);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    int half;
    int p;
    half = 0;
    note("core_reset: core reset alone in mid-traffic, then a beat and a read in the first cycle after");
    reg_write(ADDR_CONTROL, 32'h2);
    set_stalls(15, 3, READY_RANDOM, 60);
    push_frames(RANDOM_BASE, 200, 10, 90, 0, half);

    // First reset between two beats of a block, on an even edge
    while (!(block_number >= 120 && out_count >= 20 && pair_pending && edge_count % 2 == 0)) begin
      @(posedge core_clk);
    end
    p = edge_count;
    core_reset_at(p, CORE_RESET_CYCLES);
    wait_edge(p);
    note("core_reset: reset falls with a half block stored");

    // Reads and commands during the reset
    void'(issue(1'b0, ADDR_BLOCKS_IN, 32'h0, 4'h0, 0));
    void'(issue(1'b0, ADDR_STATUS, 32'h0, 4'h0, 0));
    void'(issue(1'b1, ADDR_CONTROL, CONTROL_FLUSH | CONTROL_CLEAR | 32'h2, 4'hF, 0));
    void'(issue(1'b0, ADDR_CONTROL, 32'h0, 4'h0, 0));
    for (int a = 3; a <= 8; a++) begin
      void'(issue(1'b0, 8'(a * 4), 32'h0, 4'h0, 0));
    end
    wait_edge(p + 2);

    // Beats offered through the reset and in the first cycle after it
    push_frames(RANDOM_BASE + 200, 60, 5, 30, 0, half);
    wait_edge(p + CORE_RESET_CYCLES - 1);
    void'(issue(1'b0, ADDR_BLOCKS_IN, 32'h0, 4'h0, next_cfg_edge(p + CORE_RESET_CYCLES)));
    void'(issue(1'b0, ADDR_STALL_CYCLES, 32'h0, 4'h0, next_cfg_edge(p + CORE_RESET_CYCLES)));
    wait_sent();
    wait_axil_idle();

    // Second reset on an odd edge, with a flush waiting for a second beat
    note("core_reset: flush waiting for a second beat, then a core reset");
    set_stalls(0, 0, READY_RANDOM, 60);
    for (int i = 0; i < 6; i++) begin
      push_block(RANDOM_BASE + 260 + i, 1'b0);
    end
    push_first(RANDOM_BASE + 266);
    wait_sent();
    wait_cycles(4);
    flush_quiet = 1;
    reg_write(ADDR_CONTROL, CONTROL_FLUSH | 32'h2);
    wait_cycles(20);
    p = edge_count + (edge_count % 2 == 0 ? 1 : 0);
    core_reset_at(p, CORE_RESET_CYCLES);
    wait_edge(p + CORE_RESET_CYCLES + 8);
    flush_quiet = 0;

    // The flush from before the reset must not hand over new blocks
    for (int i = 0; i < 4; i++) begin
      push_block(RANDOM_BASE + 270 + i, 1'b0);
    end
    wait_sent();
    expect_held(1500, 4);
    check_settled();
    push_block(RANDOM_BASE + 274, 1'b1);
    set_stalls(10, 3, READY_RANDOM, 80);
    push_frames(RANDOM_BASE + 275, 60, 5, 40, 0, half);
    wait_drained(20000);

    // Shortest reset into a beat offered in every cycle, with the filling side far from full
    note("core_reset: shortest reset with a beat offered in every cycle");
    set_stalls(0, 0, READY_HIGH, 100);
    push_frames(RANDOM_BASE + 300, 40, 40, 40, 0, half);
    while (in_queue.size() > 70) begin
      @(posedge core_clk);
    end
    p = edge_count + 8;
    core_reset_at(p, CORE_RESET_CYCLES);

    // Check that a beat meets port edges 1 and 2, the second of which must not take it
    wait_edge(p);
    if (!s_axis_tvalid) begin
      fail("bench: no beat offered at the first edge of the core reset");
    end
    wait_edge(p + 1);
    if (!s_axis_tvalid) begin
      fail("bench: no beat offered at the second edge of the core reset");
    end
    wait_edge(p + CORE_RESET_CYCLES + 8);
    note("core_reset: shortest reset over, sending a frame");
    push_frames(RANDOM_BASE + 340, 20, 20, 20, 0, half);
    wait_drained(4000);
    check_settled();

    reg_read(ADDR_CONTROL, data);
    reg_write(ADDR_CONTROL, 32'h3);
  endtask

  task automatic run_cfg_reset();
    int half;
    int p;
    half = 0;
    note("cfg_reset: register reset alone in mid-traffic, after odd numbers of clears and flushes");
    set_stalls(0, 0, READY_RANDOM, 80);
    reg_write(ADDR_CONTROL, 32'h1);

    // Three flushes, each handing over a partly filled side
    flush_quiet = 1;
    for (int f = 0; f < 3; f++) begin
      for (int i = 0; i < 4; i++) begin
        push_block(RANDOM_BASE + f * 4 + i, 1'b0);
      end
      wait_sent();
      wait_cycles(8);
      reg_write(ADDR_CONTROL, CONTROL_FLUSH | 32'h1);
      wait_cycles(QUIET_CYCLES + 4);
      expect_covered_out(3000);
    end
    flush_quiet = 0;

    // Three clears in traffic
    set_stalls(20, 3, READY_RANDOM, 70);
    push_frames(RANDOM_BASE + 12, 60, 5, 20, 0, half);
    for (int c = 0; c < 3; c++) begin
      wait_cycles(between(100, 300));
      reg_write(ADDR_CONTROL, CONTROL_CLEAR | 32'h1);
    end
    wait_sent();

    // A long frame with the register reset in its middle
    for (int phase = 0; phase < 2; phase++) begin
      int start_blocks;
      start_blocks = block_number;
      for (int i = 0; i < 100; i++) begin
        push_block(RANDOM_BASE + 80 + phase * 110 + i, i == 99);
      end
      while (block_number < start_blocks + 50) begin
        @(posedge core_clk);
      end
      p = edge_count;
      if (p % 2 != phase) begin
        p++;
      end
      cfg_reset_at(p, CFG_RESET_CYCLES);
      note($sformatf("cfg_reset: reset falls before %s edge", p % 2 == 0 ? "a cfg_clk" : "a core_clk only"));
      wait_edge(next_cfg_edge(p) + 5);

      // An access in the first cycle after the reset
      void'(issue(1'b0, phase == 0 ? ADDR_CONTROL : ADDR_BLOCKS_IN, 32'h0, 4'h0, 0));
      void'(issue(1'b1, ADDR_CONTROL, 32'h3, 4'hF, 0));
      wait_axil_idle();
      for (int a = 2; a <= 8; a++) begin
        void'(issue(1'b0, 8'(a * 4), 32'h0, 4'h0, 0));
      end
      wait_sent();
      reg_write(ADDR_CONTROL, 32'h1);
      wait_drained(8000);
    end

    // No flush after the reset: blocks without a frame end must wait
    note("cfg_reset: blocks without a frame end must wait");
    cfg_reset_at(edge_count + 3, CFG_RESET_CYCLES);
    wait_cycles(30);
    for (int i = 0; i < 3; i++) begin
      push_block(RANDOM_BASE + 300 + i, 1'b0);
    end
    wait_sent();
    expect_held(1500, 3);
    check_settled();
    push_block(RANDOM_BASE + 303, 1'b1);
    wait_drained(4000);

    // Shortest resets into a write and a read offered behind held responses, falling on both parities
    for (int parity = 0; parity < 2; parity++) begin
      int write_id;
      int read_id;
      int taken;
      if (parity == 0) begin
        note("cfg_reset: shortest reset into held transfers, falling before a cfg_clk edge");
      end else begin
        note("cfg_reset: shortest reset into held transfers, falling before a core_clk only edge");
      end
      write_id = issue(1'b1, ADDR_CONTROL, 32'h1, 4'hF, 0);
      read_id = issue(1'b0, ADDR_CONTROL, 32'h0, 4'h0, 0);
      requests[write_id].response_delay = 1000;
      requests[read_id].response_delay = 1000;
      void'(issue(1'b1, ADDR_CONTROL, 32'h1, 4'hF, 0));
      void'(issue(1'b0, ADDR_CONTROL, 32'h0, 4'h0, 0));
      while (!(requests[write_id].response_seen && requests[read_id].response_seen &&
               s_axil_awvalid && s_axil_wvalid && s_axil_arvalid)) begin
        @(posedge core_clk);
      end

      // Take both responses at cfg_clk edge T. The readies then rise at T + 2 and meet the held requests at
      // T + 4, which is port edge 2 of a reset falling before T + 2 or T + 1.
      taken = next_cfg_edge(edge_count + 4);
      wait_edge(taken - 1);
      requests[write_id].response_delay = 0;
      requests[read_id].response_delay = 0;
      p = parity == 0 ? taken + 2 : taken + 1;
      cfg_reset_at(p, CFG_RESET_CYCLES);

      // Check that all three requests are still offered at port edge 2
      wait_edge(taken + 4);
      if (!(s_axil_awvalid && s_axil_wvalid && s_axil_arvalid)) begin
        fail("bench: write and read not offered at the second edge of the register reset");
      end
      wait_edge(next_cfg_edge(p + CFG_RESET_CYCLES) + 8);
      void'(issue(1'b0, ADDR_CONTROL, 32'h0, 4'h0, 0));
      reg_write(ADDR_CONTROL, 32'h1);
      wait_axil_idle();
    end
  endtask

  // One command write with a reset falling d edges from its response
  int response_delay_seen;

  task automatic reset_attempt(int kind, int estimate, int d, int round, output bit took, output int actual);
    int start;
    int fall;
    int id;
    string name;
    name = kind == 0 ? "register" : kind == 1 ? "core" : "both";
    wait_drained(6000);

    // Blocks in flight for counter events, and a partly filled side held back
    set_stalls(0, 0, READY_RANDOM, 50);
    for (int i = 0; i < 12; i++) begin
      push_block(RANDOM_BASE + (round * 15 + i) % 340, i == 11);
    end
    for (int i = 12; i < 15; i++) begin
      push_block(RANDOM_BASE + (round * 15 + i) % 340, 1'b0);
    end
    wait_sent();
    wait_cycles(120);
    flush_quiet = 1;
    start = next_cfg_edge(edge_count + 4);
    id = issue(1'b1, ADDR_CONTROL, CONTROL_FLUSH | CONTROL_CLEAR | 32'h3, 4'hF, start);
    void'(issue(1'b0, ADDR_STATUS, 32'h0, 4'h0, start));
    void'(issue(1'b0, ADDR_BLOCKS_OUT, 32'h0, 4'h0, start));
    fall = start + estimate + d;
    if (kind != 1) begin
      cfg_reset_at(fall, CFG_RESET_CYCLES);
    end
    if (kind != 0) begin
      core_reset_at(fall, CORE_RESET_CYCLES);
    end
    wait_edge(fall + CORE_RESET_CYCLES + 12);
    took = requests[id].response_seen;
    actual = took ? fall - requests[id].response_edge : d;
    if (took) begin
      response_delay_seen = requests[id].response_edge - requests[id].handshake_edge;
    end else if (requests[id].address_done && requests[id].data_done && response_delay_seen >= 0) begin
      actual = fall - (requests[id].handshake_edge + response_delay_seen);
    end
    if (took) begin
      note($sformatf("resets: %s reset falls before edge W%s, write took effect at edge %0d",
                     name, offset_text(actual), requests[id].response_edge));
    end else begin
      note($sformatf("resets: %s reset falls before edge %0d (W%s from its handshakes), write discarded",
                     name, fall, offset_text(actual)));
    end
    wait_cycles(QUIET_CYCLES);
    flush_quiet = 0;

    // The held blocks leave only if the flush took effect, and no flush outlives a core reset
    if (kind != 0) begin
      push_block(RANDOM_BASE + 340 + round % 40, 1'b0);
      wait_sent();
      expect_held(400, 1);
    end else if (side_open) begin
      expect_held(400, 3);
    end else begin
      expect_covered_out(2000);
    end

    // Counter values after the reset, then a frame end for what waits
    for (int a = 3; a <= 8; a++) begin
      void'(issue(1'b0, 8'(a * 4), 32'h0, 4'h0, 0));
    end
    void'(issue(1'b0, ADDR_STATUS, 32'h0, 4'h0, 0));
    wait_axil_idle();
    push_block(RANDOM_BASE + 340 + (round + 20) % 40, 1'b1);
  endtask

  // Resets falling at each edge from W-5 to W+5, retried when the response moved
  task automatic reset_offsets(int kind, int latency, ref int round);
    int    estimate;
    bit    hit [-5:5];
    int    discarded;
    string text;
    estimate = latency;
    discarded = 0;
    for (int d = -5; d <= 5; d++) begin
      hit[d] = 0;
    end
    for (int d = -5; d <= 5; d++) begin
      for (int attempt = 0; attempt < 4 && !hit[d]; attempt++) begin
        bit took;
        int actual;
        reset_attempt(kind, estimate, d, round, took, actual);
        round++;
        if (!took) begin
          discarded++;
        end
        if (actual >= -5 && actual <= 5) begin
          hit[actual] = 1;
        end
        estimate += d - actual;
      end
    end
    wait_drained(6000);
    text = "";
    for (int d = -5; d <= 5; d++) begin
      if (hit[d]) begin
        text = {text, " W", offset_text(d)};
      end
    end
    note($sformatf("resets: %s reset offsets covered:%s, and %0d writes discarded",
                   kind == 0 ? "register" : kind == 1 ? "core" : "both", text, discarded));
  endtask

  task automatic run_resets();
    int half;
    int start;
    int id;
    int latency;
    int round;
    half = 0;
    note("resets: both resets from a random start state, then resets at each cycle of a command crossing");
    axil_random = 1;
    background_run = 1;
    fork
      background_axil(100, 1'b1, 1'b1);
    join_none
    set_stalls(20, 3, READY_RANDOM, 60);
    push_frames(RANDOM_BASE, 150, 1, 60, 10, half);
    for (int round = 0; round < 3; round++) begin
      int p;
      int offset;
      wait_cycles(between(600, 1500));
      background_run = 0;
      p = edge_count + 8 + below(2);
      offset = round == 0 ? 0 : between(-6, 6);
      core_reset_at(p, CORE_RESET_CYCLES);
      cfg_reset_at(p + offset, CFG_RESET_CYCLES);
      note($sformatf("resets: both resets, register reset offset %0d", offset));
      wait_edge(p + 6 + (offset > 0 ? offset : 0));
      push_frames(RANDOM_BASE + 150 + round * 40, 40, 1, 20, 10, half);
      wait_edge(p + CORE_RESET_CYCLES + 12);
      wait_axil_idle();
      void'(issue(1'b0, ADDR_CONTROL, 32'h0, 4'h0, 0));
      void'(issue(1'b0, ADDR_BLOCKS_IN, 32'h0, 4'h0, 0));
      background_run = 1;
      fork
        background_axil(100, 1'b1, 1'b1);
      join_none
    end
    wait_sent();
    background_run = 0;
    wait_drained(20000);
    wait_axil_idle();
    reg_write(ADDR_CONTROL, 32'h3);
    axil_random = 0;

    // Response latency of a command write
    start = next_cfg_edge(edge_count + 2);
    id = issue(1'b1, ADDR_CONTROL, 32'h3, 4'hF, start);
    wait_request(id);
    latency = requests[id].response_edge - start;
    response_delay_seen = requests[id].response_edge - requests[id].handshake_edge;
    round = 0;
    for (int kind = 0; kind < 3; kind++) begin
      reset_offsets(kind, latency, round);
    end
  endtask

  task automatic run_tlast();
    int half;
    int p;
    half = 0;
    note("tlast: first beats with tlast");
    set_stalls(0, 0, READY_HIGH, 100);

    // Ten blocks and a lone first beat with tlast
    for (int i = 0; i < 10; i++) begin
      push_block(RANDOM_BASE + i, 1'b0);
    end
    push_lone(half++);
    wait_drained(4000);

    // A lone first beat from an empty buffer
    check_settled();
    push_lone(half++);
    wait_drained(4000);

    // 128 blocks, a long pause, then a lone first beat
    note("tlast: 128 blocks, a pause, then a lone first beat");
    for (int i = 0; i < 128; i++) begin
      push_block(RANDOM_BASE + 10 + i, 1'b0);
    end
    wait_sent();
    wait_drained(5000);
    wait_cycles(3000);
    check_settled();
    push_lone(half++);
    wait_drained(4000);

    // 127 blocks and a lone first beat that fills the side
    for (int i = 0; i < 127; i++) begin
      push_block(RANDOM_BASE + 140 + i, 1'b0);
    end
    push_lone(half++);
    push_lone(half++);
    wait_drained(8000);

    // Three-beat frames back to back, with stalls
    note("tlast: three-beat frames with stalls");
    set_stalls(25, 3, READY_RANDOM, 70);
    for (int i = 0; i < 24; i++) begin
      push_block(RANDOM_BASE + 270 + i, 1'b0);
      push_lone(half++);
    end
    wait_drained(8000);

    // Core reset between two beats, then normal frames
    note("tlast: core reset between two beats, then normal frames");
    set_stalls(0, 0, READY_HIGH, 100);
    for (int i = 0; i < 5; i++) begin
      push_block(RANDOM_BASE + 300 + i, 1'b0);
    end
    push_first(RANDOM_BASE + 305);
    wait_sent();
    wait_cycles(10);
    p = edge_count + 1;
    core_reset_at(p, CORE_RESET_CYCLES);
    wait_edge(p + 3);
    set_stalls(20, 3, READY_RANDOM, 70);
    push_frames(RANDOM_BASE + 306, 60, 1, 12, 10, half);
    wait_drained(8000);

    // Every repeated first beat through every tile
    note("tlast: every half block through every tile");
    set_stalls(0, 0, READY_HIGH, 100);
    sweep_tiles(HALF_BASE, HALF_COUNT, 1'b1, 0, NUM_TILES);
  endtask

  task automatic run_flush();
    int half;
    int start;
    int id;
    int latency;
    half = 0;
    note("flush: flushes at each beat phase and on an empty side");
    set_stalls(0, 0, READY_HIGH, 100);
    flush_quiet = 1;

    // A side with complete blocks
    for (int i = 0; i < 5; i++) begin
      push_block(RANDOM_BASE + i, 1'b0);
    end
    wait_sent();
    expect_held(600, 5);
    reg_write(ADDR_CONTROL, CONTROL_FLUSH | 32'h3);
    wait_cycles(QUIET_CYCLES + 4);
    expect_covered_out(3000);

    // Complete blocks and a first beat: nothing leaves until the second beat
    note("flush: after a first beat");
    for (int i = 5; i < 8; i++) begin
      push_block(RANDOM_BASE + i, 1'b0);
    end
    push_first(RANDOM_BASE + 8);
    wait_sent();
    wait_cycles(8);
    reg_write(ADDR_CONTROL, CONTROL_FLUSH | 32'h3);
    reg_write(ADDR_CONTROL, CONTROL_FLUSH | 32'h3);
    expect_held(1000, 3);
    check_settled();
    push_second(RANDOM_BASE + 8, 1'b0);
    wait_sent();
    wait_cycles(QUIET_CYCLES + 4);
    expect_covered_out(3000);
    check_settled();

    // Only a first beat
    push_first(RANDOM_BASE + 9);
    wait_sent();
    wait_cycles(8);
    reg_write(ADDR_CONTROL, CONTROL_FLUSH | 32'h3);
    wait_cycles(200);
    check_settled();
    push_second(RANDOM_BASE + 9, 1'b0);
    wait_sent();
    wait_cycles(QUIET_CYCLES + 4);
    expect_covered_out(3000);

    // Empty side: no effect, later blocks wait for their frame end
    note("flush: empty side");
    reg_write(ADDR_CONTROL, CONTROL_FLUSH | 32'h3);
    wait_cycles(QUIET_CYCLES + 4);
    push_block(RANDOM_BASE + 10, 1'b0);
    wait_sent();
    expect_held(200, 1);
    check_settled();
    for (int i = 11; i < 13; i++) begin
      push_block(RANDOM_BASE + i, 1'b0);
    end
    wait_sent();
    expect_held(1000, 3);
    check_settled();

    // Strobe 0 clear: no flush
    reg_write(ADDR_CONTROL, CONTROL_FLUSH | 32'h3, 4'hE);
    expect_held(800, 3);
    push_block(RANDOM_BASE + 13, 1'b1);
    wait_drained(3000);
    flush_quiet = 0;

    // Flush as a frame ends, with beats going on
    note("flush: at a frame end with beats going on");
    start = next_cfg_edge(edge_count + 2);
    id = issue(1'b1, ADDR_CONTROL, 32'h3, 4'hF, start);
    wait_request(id);
    latency = requests[id].response_edge - start;
    for (int k = -1; k <= 2; k++) begin
      int vector;
      vector = RANDOM_BASE + 20 + (k + 1) * 10;
      wait_drained(3000);
      start = next_cfg_edge(edge_count + 6);
      void'(issue(1'b1, ADDR_CONTROL, CONTROL_FLUSH | 32'h3, 4'hF, start));

      // The frame's last beat lands at W+k
      in_not_before = start + latency + k - 5;
      for (int i = 0; i < 3; i++) begin
        push_block(vector + i, i == 2);
      end
      for (int i = 3; i < 6; i++) begin
        push_block(vector + i, 1'b0);
      end
      wait_sent();
      in_not_before = 0;
      wait_cycles(QUIET_CYCLES);
      if (boundary_unknown) begin
        note("flush: covered a beat of the next side");
        expect_covered_out(3000);
      end else begin
        expect_held(800, 3);
      end
      push_block(vector + 6, 1'b1);
    end
    wait_drained(3000);

    // Flushes in traffic at each beat phase
    note("flush: in traffic at each beat phase");
    for (int k = 0; k < 8; k++) begin
      int vector;
      vector = RANDOM_BASE + 100 + k * 12;
      start = next_cfg_edge(edge_count + 4);
      void'(issue(1'b1, ADDR_CONTROL, CONTROL_FLUSH | 32'h3, 4'hF, start));
      in_not_before = start + latency - 8 + k;
      for (int i = 0; i < 8; i++) begin
        push_block(vector + i, 1'b0);
      end
      wait_sent();
      in_not_before = 0;
      wait_cycles(QUIET_CYCLES);
      expect_covered_out(3000);
      push_block(vector + 8, 1'b1);
      wait_drained(4000);
    end
  endtask

  task automatic run_backpressure();
    int half;
    half = 0;
    note("backpressure: output held low until the input stalls");
    set_stalls(0, 0, READY_LOW, 0);
    push_frames(RANDOM_BASE, RANDOM_COUNT, 40, 200, 0, half);
    push_frames(WORKLOAD_BASE, WORKLOAD_COUNT, 40, 200, 0, half);
    push_frames(EDGE_BASE, EDGE_COUNT, 40, 200, 0, half);
    push_frames(RANDOM_BASE, 100, 40, 200, 0, half);

    wait_input_stall();

    // Flush while both sides are held
    reg_write(ADDR_CONTROL, CONTROL_FLUSH | 32'h3);
    wait_cycles(200);
    note("backpressure: output released");
    set_stalls(0, 0, READY_RANDOM, 90);
    wait_cycles(3000);
    set_stalls(0, 0, READY_HIGH, 100);
    wait_drained(40000);

    // Fill every collector slot twice more, with frame ends on the odd slots and then on the even ones, so
    // that every slot leaves from its stored flags both as a frame end and as an inner block
    for (int parity = 1; parity >= 0; parity--) begin
      note($sformatf("backpressure: frames of two that end on the %s collector slots", parity ? "odd" : "even"));
      set_stalls(0, 0, READY_LOW, 0);
      push_parity_frames(RANDOM_BASE, RANDOM_COUNT + WORKLOAD_COUNT + EDGE_COUNT, 100 + parity * 300, 600, parity);
      push_block(EDGE_BASE + parity, 1'b1);
      wait_input_stall();

      // Release in runs of ready cycles, so that new results arrive at many points of the drain
      note("backpressure: output released");
      set_stalls(0, 0, READY_RUNS, parity ? 2 : 5);
      wait_drained(40000);
    end

    // Two tiles finishing together
    finish_together();
  endtask

  // Pairs of consecutive blocks whose tiles finish in the same cycle. Two blocks fill tile 0, so its second
  // block starts one block time after the first, and the next block goes to tile 1. That block is sent half
  // a window later in each trial, so that one trial starts it together with tile 0's second block.
  task automatic finish_together();
    int window;
    int block_cycles;
    int together;
    int apart;
    int trial;
    window = 16 / LANES;
    block_cycles = 24 * window;
    together = 0;
    apart = 0;
    trial = 0;
    note("backpressure: output ready, pairs of blocks from two tiles that finish in the same cycle");
    set_stalls(0, 0, READY_HIGH, 100);
    for (int offset = block_cycles - 4 * window; offset <= block_cycles + 3 * window; offset += window / 2) begin
      int vector;
      int sent;
      int gap;
      vector = RANDOM_BASE + 3 * trial;
      trial++;

      // Fill tile 0 from an idle array
      wait_drained(4000);
      push_block(vector, 1'b0);
      push_block(vector + 1, 1'b1);
      wait_sent();
      sent = last_transfer_edge;

      // Send the next block to tile 1 after the offset
      in_not_before = sent + offset;
      push_block(vector + 2, 1'b1);
      wait_drained(4000);
      in_not_before = 0;

      // Judge the gap between tile 0's second block and tile 1's block
      // A later start in tile 1 leaves a window or more behind, so a shorter gap means that both finished together.
      gap = out_edges[out_edges.size() - 1] - out_edges[out_edges.size() - 2];
      note($sformatf("backpressure: third block sent %0d cycles after the pair, out %0d cycles after the pair's second",
                     offset, gap));
      if (gap == 1) begin
        together++;
      end else begin
        apart++;
      end
      if (gap > 1 && gap < window) begin
        fail($sformatf("blocks %0d and %0d finished together and left %0d cycles apart, expected back to back",
                       out_last_number - 1, out_last_number, gap));
      end
    end

    // Check that the sweep crossed the start of tile 0's second block
    if (together == 0 || apart == 0) begin
      fail($sformatf("bench: the sweep left %0d pairs back to back and %0d apart, expected both kinds", together, apart));
    end
    note($sformatf("backpressure: %0d pairs back to back, %0d apart", together, apart));
  endtask

  // Wait for a long stall at the input, then read the counters and STATUS
  task automatic wait_input_stall();
    while (in_stall_run < 1500) begin
      @(posedge core_clk);
    end
    note($sformatf("backpressure: input stalled with %0d blocks accepted", block_number));
    for (int a = 3; a <= 8; a++) begin
      void'(issue(1'b0, 8'(a * 4), 32'h0, 4'h0, 0));
    end
    void'(issue(1'b0, ADDR_STATUS, 32'h0, 4'h0, 0));
    wait_axil_idle();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main

  task automatic init_state();
    errors = 0;
    running = 0;
    edge_count = 0;
    in_queue.delete();
    in_presenting = 0;
    in_not_before = 0;
    in_gap = 0;
    in_gap_percent = 0;
    in_gap_max = 0;
    in_stall_run = 0;
    out_ready_mode = READY_HIGH;
    out_ready_percent = 100;
    out_hold = 0;
    out_hold_data = '0;
    out_hold_last = 0;
    out_count = 0;
    out_last_number = -1;
    out_stuck = 0;
    expected.delete();
    pair_pending = 0;
    pair_vector = 0;
    pair_edge = 0;
    block_number = 0;
    side_current = 0;
    side_next = 0;
    side_open = 0;
    side_count = 0;
    boundary_unknown = 0;
    flush_on_completion = 0;
    flush_quiet = 0;
    quiet_until = -1;
    flush_cover_number = -1;
    sent_blocks = 0;
    protocol_blocks = 0;
    last_transfer_edge = 0;
    for (int i = 0; i < MAX_SIDES; i++) begin
      side_first_edge[i] = 0;
      side_state[i] = SIDE_OPEN;
    end
    for (int i = 0; i < MAX_EDGES; i++) begin
      events[i] = 8'h0;
      partial_history[i] = 1'b0;
      oldest_history[i] = -1;
      open_history[i] = 0;
    end
    flush_edge = -1;
    status_checks = 0;
    pushed_count = 0;
    core_fall_at = -1;
    core_rise_at = -1;
    core_fall_edge = -1;
    core_rise_edge = -1;
    cfg_fall_at = -1;
    cfg_rise_at = -1;
    cfg_fall_edge = -1;
    cfg_first_edge = -1;
    cfg_release_edge = -1;
    request_count = 0;
    aw_presenting = -1;
    w_presenting = -1;
    ar_presenting = -1;
    axil_random = 0;
    prev_awready = 0;
    prev_wready = 0;
    prev_arready = 0;
    b_hold = 0;
    r_hold = 0;
    axil_judge_from = 4;
    background_run = 0;
    status_polling = 0;
    blocks_old_enables = 0;
    response_delay_seen = -1;
  endtask

  task automatic final_check();
    longint low;
    longint high;
    wait_sent();
    wait_drained(40000);
    check_settled();
    note($sformatf("%0d blocks sent, %0d out, %0d with a repeated first beat, %0d register accesses",
                   sent_blocks, out_count, protocol_blocks, request_count));
    note($sformatf("%0d blocks left after the enables had changed since their side started", blocks_old_enables));
    note($sformatf("%0d STATUS reads judged against the port history", status_checks));
    for (int c = 0; c < 6; c++) begin
      counter_range(c, edge_count - 1, low, high);
      note($sformatf("counter %0d: %0d events counted by the bench", c, low));
    end
  endtask

  initial begin
    // Hold the design's assertions off until the power-up reset has acted
    // A gate-level run starts from random register values, which no reset has cleared yet.
    $assertoff;
    init_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.9398;
    end
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) begin
      random_state = 1;
    end
    case (test_name)
      "workload": max_edges = 30000;
      "random": max_edges = 100000;
      "edge": max_edges = 160000;
      "enables": max_edges = 40000;
      "core_reset": max_edges = 40000;
      "cfg_reset": max_edges = 40000;
      "resets": max_edges = 120000;
      "tlast": max_edges = 80000;
      "flush": max_edges = 40000;
      "backpressure": max_edges = 160000;
      default: max_edges = 1000;
    endcase
    note($sformatf("run %s, seed %0d, core_clk %0.4f ns, LANES %0d", test_name, seed, period_ns, LANES));
    load_vectors();
    power_up();
    status_polling = 1;
    fork
      poll_status();
    join_none
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "edge": run_edge();
      "enables": run_enables();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "resets": run_resets();
      "tlast": run_tlast();
      "flush": run_flush();
      "backpressure": run_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    status_polling = 0;
    final_check();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
