// Parameter-buffer writer top-level testbench

module pbw_tb;
  import pbw_model_pkg::*;

  localparam int NODE_ID = 2;

  localparam int REG_CTRL = 0;
  localparam int REG_PB_BASE_LO = 1;
  localparam int REG_PB_BASE_HI = 2;
  localparam int REG_PB_SIZE = 3;
  localparam int REG_FREE_INDEX = 4;
  localparam int REG_COMMIT = 5;
  localparam int REG_STATUS = 8;
  localparam int REG_PASS_BASE = 9;
  localparam int REG_LAST_PASS_BASE = 10;
  localparam int REG_LAST_PASS_END = 11;
  localparam int REG_PASS_COUNT = 12;

  localparam int ST_ENABLED = 0;
  localparam int ST_SLICES_READY = 1;
  localparam int ST_ISO_ERROR = 2;
  localparam int ST_BRESP_ERROR = 3;
  localparam int ST_ALLOC_STALL = 4;
  localparam int ST_PASS_OPEN = 5;

  localparam int POOL_BLOCKS = 8 * 4;
  localparam int MAX_OUTSTANDING = 16;
  localparam int ISO_AW_CYCLES = 8;
  localparam longint IDLE_LIMIT = 20000;

  // Design ports
  logic clk;
  logic rst_n;
  logic prim_valid;
  logic prim_ready;
  logic [95:0] prim_data;
  logic prim_pass_done;
  logic pwr_iso_en;
  logic scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;
  logic axi_awvalid;
  logic axi_awready;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  // Drive pins that the class writes from module processes
  // A class method that writes a module variable does not wake the continuous assignments behind
  // it in this simulator (Yosys output, netlists), so the class writes these copies instead.
  logic ring_tx_valid;
  logic [7:0] ring_tx_data;
  logic rst_n_tx;
  logic ring_rst_n_tx;
  logic pwr_iso_en_tx;
  logic scan_en_tx;
  initial forever begin
    rst_n = rst_n_tx;
    ring_rst_n = ring_rst_n_tx;
    pwr_iso_en = pwr_iso_en_tx;
    scan_en = scan_en_tx;
    @(rst_n_tx or ring_rst_n_tx or pwr_iso_en_tx or scan_en_tx);
  end
  initial forever begin
    ring_in_valid = ring_tx_valid;
    ring_in_data = ring_tx_data;
    @(ring_tx_valid or ring_tx_data);
  end
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  pbw_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .prim_pass_done(prim_pass_done),
    .pwr_iso_en(pwr_iso_en),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  longint cycle;
  longint ring_cycle;

  // Run control
  string test;
  string step_name;
  int seed;
  int errors;
  pbw_model model;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s (step %s, cycle %0d, %0t)", text, step_name, cycle, $time);
    if (errors >= 4)
      $finish;
  endfunction

  // Random numbers
  longint unsigned rng_state;
  longint unsigned axi_rng_state;

  function automatic int unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic int unsigned rand32();
    return next_random(rng_state);
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // Clocks
  real period_ns;
  string period_text;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%s", period_text)) begin
      $display("BENCH FAIL: +period_ns is missing");
      $finish;
    end
    period_ns = period_text.atoreal();
    if (period_ns <= 0.0) begin
      $display("BENCH FAIL: +period_ns=%s is not a period", period_text);
      $finish;
    end
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    ring_clk = 0;
    #3.37;
    forever #5.0 ring_clk = !ring_clk;
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  initial ring_cycle = 0;
  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Reset and isolation state seen by the checks
  int core_reset_cycles;
  int ring_reset_cycles;
  bit reset_seen;
  bit accept_allowed;
  longint iso_rise_cycle;
  longint last_activity;
  bit discarding;

  initial begin
    core_reset_cycles = 0;
    ring_reset_cycles = 0;
    reset_seen = 0;
    accept_allowed = 0;
    iso_rise_cycle = 0;
    last_activity <= 0;
    discarding = 0;
  end

  always @(posedge clk) begin
    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles >= 4) begin
      reset_seen <= 1;
      if (prim_ready)
        fail("prim_ready is high during the core reset");
      if (axi_awvalid || axi_wvalid)
        fail("axi_awvalid or axi_wvalid is high during the core reset");
      if (axi_bready)
        fail("axi_bready is high during the core reset");
      if (prim_pass_done)
        fail("prim_pass_done pulses during the core reset");
    end
    if (pwr_iso_en && cycle - iso_rise_cycle >= 4 && prim_ready)
      fail("prim_ready is still high four cycles after pwr_iso_en rose");
    if (reset_seen && cycle - last_activity > IDLE_LIMIT)
      fail($sformatf("watchdog: nothing moved for %0d cycles", IDLE_LIMIT));
  end

  always @(posedge ring_clk) begin
    ring_reset_cycles <= ring_rst_n ? 0 : ring_reset_cycles + 1;
    if (ring_reset_cycles >= 3 && ring_out_valid)
      fail("ring_out_valid is high during the ring reset");
  end

  // Overall time limit
  real limit_us;
  initial begin
    limit_us = 300.0;
    wait (period_ns > 0.0);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run took more than %0.0f us", limit_us));
    $finish;
  end

  // Front-end driver
  prim_t send_queue[$];
  logic prim_valid_next;
  logic [95:0] prim_data_next;
  bit offer;
  longint words_accepted;
  longint last_accept_cycle;
  longint ends_accepted;
  longint ends_put;
  longint marker_cycle_of[longint];

  initial begin
    prim_valid = 0;
    prim_data = '0;
    prim_valid_next = 0;
    prim_data_next = '0;
    offer = 1;
    words_accepted = 0;
    last_accept_cycle = 0;
    ends_accepted <= 0;
    ends_put = 0;
  end

  always @(posedge clk) begin
    if (prim_valid && prim_ready && reset_seen) begin
      if (!accept_allowed)
        fail("a primitive word was accepted while the port must be closed");
      if (send_queue.size() > 0)
        void'(send_queue.pop_front());
      words_accepted <= words_accepted + 1;
      last_accept_cycle <= cycle;
      last_activity <= cycle;
      if (prim_data[90]) begin
        ends_accepted <= ends_accepted + 1;
        marker_cycle_of[ends_accepted + 1] = cycle;
      end
    end
    if (offer && send_queue.size() > 0) begin
      prim_valid_next <= 1;
      prim_data_next <= send_queue[0];
    end else begin
      prim_valid_next <= 0;
      prim_data_next <= {next_random(axi_rng_state), next_random(axi_rng_state), next_random(axi_rng_state)};
    end
  end

  // Drive every input on the falling edge, so that clock buffers in a netlist cannot race the bench
  always @(negedge clk) begin
    prim_valid = prim_valid_next;
    prim_data = prim_data_next;
    axi_awready = awready_next;
    axi_wready = wready_next;
    axi_bvalid = bvalid_next;
    axi_bresp = bresp_next;
  end

  // AXI4 write slave and memory
  logic awready_next;
  logic wready_next;
  logic bvalid_next;
  logic [1:0] bresp_next;
  bit [511:0] memory[bit [33:0]];
  int write_count[bit [33:0]];
  bit [33:0] response_queue[$];
  longint response_cycle[bit [33:0]];
  bit [33:0] aw_queue[$];
  longint b_due[$];
  bit [1:0] b_resp[$];
  bit [511:0] burst_data;
  int beat;
  int outstanding;
  int most_outstanding;
  longint w_beats;
  longint bursts;
  longint first_beats;
  longint first_beat_cycle;
  longint aw_count;
  bit [33:0] last_aw_block;
  int aw_ready_percent;
  int w_ready_percent;
  longint aw_low_until;
  longint w_low_until;
  int b_latency_min;
  int b_latency_max;
  longint bresp_error_burst;
  bit previous_awvalid;
  bit previous_awready;
  bit [39:0] previous_awaddr;
  bit previous_wvalid;
  bit previous_wready;
  bit [128:0] previous_w;
  longint b_wait;

  // Configuration that the core holds
  bit [39:0] cfg_base;
  int cfg_size;
  bit [33:0] cfg_first;
  int live_pass_of[int];

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bresp = 0;
    awready_next = 0;
    wready_next = 0;
    bvalid_next = 0;
    bresp_next = 0;
    beat = 0;
    outstanding = 0;
    most_outstanding = 0;
    w_beats = 0;
    bursts = 0;
    first_beats = 0;
    first_beat_cycle = 0;
    aw_count = 0;
    last_aw_block = 0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    aw_low_until = 0;
    w_low_until = 0;
    b_latency_min = 1;
    b_latency_max = 1;
    bresp_error_burst = -1;
    previous_awvalid = 0;
    previous_awready = 0;
    previous_wvalid = 0;
    previous_wready = 0;
    b_wait = 0;
    cfg_base = 0;
    cfg_size = 0;
    cfg_first = 0;
  end

  // Check one address handshake
  function automatic void check_aw();
    bit [33:0] block;
    longint index;
    if (axi_awaddr[5:0] != 0)
      fail($sformatf("AW address %h is not 64-byte aligned", axi_awaddr));
    if (axi_awlen != 3 || axi_awsize != 4 || axi_awburst != 1)
      fail($sformatf("AW len %0d size %0d burst %0d, expected 3, 4 and 1", axi_awlen, axi_awsize, axi_awburst));
    block = axi_awaddr[39:6];
    index = longint'(block) - longint'(cfg_first);
    if (index < 0 || index >= cfg_size)
      fail($sformatf("AW address %h is outside the region (base %h, %0d blocks)", axi_awaddr, cfg_base, cfg_size));
    else if (live_pass_of.exists(int'(index)))
      fail($sformatf("AW to block %0d, which belongs to checked pass %0d that was never freed", index, live_pass_of[int'(index)]));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // The slave is reset with the core, so bursts cut by a core reset are forgotten
      aw_queue.delete();
      b_due.delete();
      b_resp.delete();
      response_queue.delete();
      beat <= 0;
      outstanding <= 0;
      bvalid_next <= 0;
      previous_awvalid <= 0;
      previous_wvalid <= 0;
    end else if (reset_seen) begin
      // Stable requests under backpressure
      if (previous_awvalid && !previous_awready && (!axi_awvalid || axi_awaddr != previous_awaddr))
        fail("AW request changed or dropped before its handshake");
      if (previous_wvalid && !previous_wready && (!axi_wvalid || {axi_wlast, axi_wdata} != previous_w))
        fail("W beat changed or dropped before its handshake");

      // New address after isolation
      if (axi_awvalid && !(previous_awvalid && !previous_awready) && pwr_iso_en && cycle - iso_rise_cycle >= ISO_AW_CYCLES)
        fail("a new AW request appeared after pwr_iso_en rose");

      if (axi_awvalid && axi_awready) begin
        check_aw();
        aw_queue.push_back(axi_awaddr[39:6]);
        last_aw_block <= axi_awaddr[39:6];
        aw_count <= aw_count + 1;
        last_activity <= cycle;
      end

      if (axi_wvalid && axi_wready) begin
        last_activity <= cycle;
        w_beats <= w_beats + 1;
        if (beat == 0) begin
          first_beats <= first_beats + 1;
          first_beat_cycle <= cycle;
        end
        if (aw_queue.size() == 0)
          fail("a W beat came before its AW");
        if (axi_wstrb != 16'hffff)
          fail($sformatf("W strobe %h is not all ones", axi_wstrb));
        if (axi_wlast != (beat == 3))
          fail($sformatf("W last is %0d on beat %0d", axi_wlast, beat));
        burst_data[128 * beat +: 128] = axi_wdata;
        if (beat == 3) begin
          if (aw_queue.size() > 0) begin
            memory[aw_queue[0]] = burst_data;
            write_count[aw_queue[0]] = write_count.exists(aw_queue[0]) ? write_count[aw_queue[0]] + 1 : 1;
            response_queue.push_back(aw_queue[0]);
            void'(response_cycle.delete(aw_queue[0]));
            void'(aw_queue.pop_front());
          end
          b_due.push_back(cycle + urange_axi(b_latency_min, b_latency_max));
          b_resp.push_back(bursts == bresp_error_burst ? 2'b10 : 2'b00);
          bursts <= bursts + 1;
          beat <= 0;
        end else begin
          beat <= beat + 1;
        end
      end

      if (axi_bvalid && axi_bready) begin
        void'(b_due.pop_front());
        void'(b_resp.pop_front());
        if (response_queue.size() > 0)
          response_cycle[response_queue.pop_front()] = cycle;
        last_activity <= cycle;
      end
      if (b_due.size() > 0 && b_due[0] <= cycle) begin
        bvalid_next <= 1;
        bresp_next <= b_resp[0];
      end else begin
        bvalid_next <= 0;
      end
      b_wait <= axi_bvalid && !axi_bready ? b_wait + 1 : 0;
      if (b_wait > 200)
        fail("axi_bready stayed low for 200 cycles with a response waiting");

      outstanding <= outstanding + (axi_awvalid && axi_awready ? 1 : 0) - (axi_bvalid && axi_bready ? 1 : 0);
      if (outstanding > MAX_OUTSTANDING)
        fail($sformatf("%0d bursts outstanding", outstanding));
      if (outstanding > most_outstanding)
        most_outstanding <= outstanding;

      previous_awvalid <= axi_awvalid;
      previous_awready <= axi_awready;
      previous_awaddr <= axi_awaddr;
      previous_wvalid <= axi_wvalid;
      previous_wready <= axi_wready;
      previous_w <= {axi_wlast, axi_wdata};
    end

    awready_next <= cycle >= aw_low_until && int'(next_random(axi_rng_state) % 100) < aw_ready_percent;
    wready_next <= cycle >= w_low_until && int'(next_random(axi_rng_state) % 100) < w_ready_percent;
  end

  function automatic int urange_axi(int low, int high);
    return low + int'(next_random(axi_rng_state) % (high - low + 1));
  endfunction

  // Ring controller
  bit [7:0] rx_current[$];
  bit [7:0] rx_bytes[$];
  int rx_lengths[$];
  longint rx_first_cycle[$];
  longint rx_start;
  bit ring_busy;
  longint ring_frames;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
    ring_tx_valid = 0;
    ring_tx_data = 0;
    ring_busy = 0;
    ring_frames = 0;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n || ring_reset_cycles > 0) begin
      rx_current.delete();
    end else if (ring_out_valid) begin
      if (rx_current.size() == 0)
        rx_start = ring_cycle;
      rx_current.push_back(ring_out_data);
    end else if (rx_current.size() > 0) begin
      foreach (rx_current[i])
        rx_bytes.push_back(rx_current[i]);
      rx_lengths.push_back(rx_current.size());
      rx_first_cycle.push_back(rx_start);
      rx_current.delete();
    end
  end

  function automatic void ring_clear();
    rx_bytes.delete();
    rx_lengths.delete();
    rx_first_cycle.delete();
  endfunction

  function automatic bit same_bytes(bit [7:0] first[$], bit [7:0] second[$]);
    if (first.size() != second.size())
      return 0;
    foreach (first[i])
      if (first[i] != second[i])
        return 0;
    return 1;
  endfunction

  function automatic bit [7:0] header(int node, bit write);
    return 8'(node & 15) | (write ? 8'h10 : 8'h00);
  endfunction

  // Configuration
  bit [39:0] wr_base;
  int wr_size;
  int wr_free;
  bit [1:0] wr_ctrl;

  // Pass bookkeeping and list checks
  longint pass_done_count;
  longint passes_checked;
  longint passes_since_reset;
  longint serial;
  int expected_base;
  bit base_lap_odd;
  bit base_known;
  bit free_as_read;
  longint blocks_checked;
  longint pairs_checked;
  longint pulses_total;
  int pool_refills[longint];
  bit unbounded[longint];
  int last_end;
  int last_base;
  pbw_pass last_pass;
  longint pulse_cycle_of[longint];
  int pass_base_of[longint];
  int pass_end_of[longint];

  initial begin
    pass_done_count <= 0;
    passes_checked = 0;
    passes_since_reset = 0;
    serial = 0;
    expected_base = 0;
    base_lap_odd = 0;
    base_known = 1;
    free_as_read = 0;
    blocks_checked = 0;
    pairs_checked = 0;
    pulses_total = 0;
  end

  always @(posedge clk)
    if (rst_n && reset_seen && core_reset_cycles == 0 && prim_pass_done) begin
      pass_done_count <= pass_done_count + 1;
      pulse_cycle_of[pass_done_count + 1] = cycle;
      pulses_total <= pulses_total + 1;
      last_activity <= cycle;
      if (discarding)
        fail("prim_pass_done pulsed for a discarded pass");
    end

  function automatic int span(int from, int to);
    return (to - from + cfg_size) % cfg_size;
  endfunction

  // Free blocks ahead of next, where a FREE_INDEX at block 0 of the lap after next frees the whole region
  function automatic int free_blocks(int free_index, int position, bit lap_odd);
    if ((free_index == 0 || free_index == cfg_size) && (free_index == cfg_size) != lap_odd)
      return cfg_size - 1;
    return (free_index % cfg_size - position - 1 + cfg_size) % cfg_size;
  endfunction

  // Describe the first differing bit and how far the design's list decodes
  function automatic string describe_mismatch(int g, int j, int index, code_area_t blocks[$], code_area_t expected);
    int first;
    pbw_reader reader;
    code_area_t got;
    triangle_t pairs[$];
    string suffix;
    got = blocks[blocks.size() - 1];
    first = 0;
    while (first < CODE_BITS && got[first] == expected[first])
      first++;
    reader = new();
    void'(reader.decode(blocks, pairs, 0));
    suffix = reader.error == "" ? "" : {" before this fault: ", reader.error};
    return $sformatf("bin %0d (slice %0d, local %0d) block %0d (index %0d) differs from bit %0d, reading %h where %h is expected, and the list decodes to %0d pairs%s",
                     g, slice_of(g), local_of(g), j, index, first, got[first / 32 * 32 +: 32], expected[first / 32 * 32 +: 32],
                     pairs.size(), suffix);
  endfunction

  // Primitive builders
  bit [19:0] vertex_counter;
  bit [11:0] draw;

  function automatic bit [19:0] fresh_vertex();
    vertex_counter = vertex_counter + 20'd7919;
    return vertex_counter;
  endfunction

  function automatic int column_of(int g);
    return g % 32;
  endfunction

  function automatic int row_of(int g);
    return g / 32;
  endfunction

  function automatic prim_t single(int g, bit [19:0] v0, bit [19:0] v1, bit [19:0] v2, bit cut = 0);
    return make_prim(v0, v1, v2, column_of(g), column_of(g), row_of(g), row_of(g), draw, cut);
  endfunction

  function automatic prim_t restart_on(int g);
    return single(g, fresh_vertex(), fresh_vertex(), fresh_vertex());
  endfunction

  // A strip code on g; the caller makes sure that strip codes are allowed
  function automatic prim_t strip_on(int g, bit swap, bit hit);
    bit [39:0] edge_pair;
    bit [19:0] v2;
    edge_pair = model.strip_edge(g);
    v2 = hit && model.fill[g] > 2 ? model.fifo[g][urange(2, model.fill[g] - 1)] : fresh_vertex();
    if (swap)
      return single(g, edge_pair[19:0], edge_pair[39:20], v2);
    return single(g, edge_pair[39:20], edge_pair[19:0], v2);
  endfunction

  function automatic bit strip_ready(int g);
    return model.fill[g] >= 2 && model.last_draw[g] == draw && model.strip_en;
  endfunction

  // A mixed code on one bin: restarts with and without hits, continues and swaps
  function automatic prim_t mixed_on(int g);
    int kind;
    kind = urange(0, 9);
    if (strip_ready(g) && kind < 4)
      return strip_on(g, kind == 3, chance(40));
    if (model.fill[g] > 0 && kind < 7)
      return single(g, chance(50) ? model.fifo[g][urange(0, model.fill[g] - 1)] : fresh_vertex(),
                    chance(30) ? model.fifo[g][urange(0, model.fill[g] - 1)] : fresh_vertex(),
                    chance(50) ? model.fifo[g][urange(0, model.fill[g] - 1)] : fresh_vertex());
    return restart_on(g);
  endfunction

  function automatic prim_t random_rectangle(int min_width, int max_width, int min_height, int max_height);
    int width;
    int height;
    int x0;
    int y0;
    width = urange(min_width, max_width);
    height = urange(min_height, max_height);
    x0 = urange(0, 32 - width);
    y0 = urange(0, 16 - height);
    return make_prim(20'(rand32()), 20'(rand32()), 20'(rand32()), x0, x0 + width - 1, y0, y0 + height - 1, draw);
  endfunction

  function automatic bit fits(int g, prim_t word);
    return model.offset[g] + model.code_length(g, word) <= CLOSE_LIMIT;
  endfunction

  localparam bit [39:0] BASE_A = 40'h5a_8000_1240;
  localparam bit [39:0] BASE_B = 40'h07_c3f0_0000;
  localparam int SIZE_LARGE = 1 << 16;

  // Write window of the peak workload
  longint window_beats;
  longint window_cycles;
  longint window_from;
  longint window_to;
  bit window_done;

  longint window_last_word;
  int window_warm_up;
  longint window_beats_before;
  longint window_beats_at_start;

  // Rate window of one slice
  longint rate_first_word;
  longint rate_from_cycle;
  longint rate_to_cycle;

  // Bench steps, kept in a class so that Verilator compiles them once instead of at every call
  class bench_steps;

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_ring_cycles(int count);
      repeat (count) @(posedge ring_clk);
    endtask

    // Queue one word and take it into the model
    task automatic put(prim_t word);
      model.accept(word);
      send_queue.push_back(word);
      if (word[90])
        ends_put++;
    endtask

    task automatic put_throttled(prim_t word, int depth = 8);
      while (send_queue.size() >= depth)
        @(posedge clk);
      put(word);
    endtask

    // Drop every word not yet sent
    task automatic flush_words();
      offer = 0;
      @(posedge clk);
      send_queue.delete();
      @(posedge clk);
      offer = 1;
    endtask

    task automatic wait_words_sent(int limit = 100000);
      longint deadline;
      deadline = cycle + limit;
      while (send_queue.size() > 0) begin
        @(posedge clk);
        if (cycle > deadline) begin
          fail($sformatf("%0d primitive words were not accepted in %0d cycles", send_queue.size(), limit));
          return;
        end
      end
    endtask

    // Wait until the write port has been quiet for a while
    task automatic wait_axi_quiet(int quiet, int limit = 50000);
      longint deadline;
      longint since;
      deadline = cycle + limit;
      since = cycle;
      while (cycle - since < quiet) begin
        @(posedge clk);
        if (axi_awvalid || axi_wvalid || axi_bvalid || send_queue.size() > 0 || prim_valid)
          since = cycle;
        if (cycle > deadline) begin
          fail($sformatf("the write port did not fall quiet in %0d cycles", limit));
          return;
        end
      end
    endtask

    // Every address has its four beats and its response
    task automatic check_slave_idle(string when);
      if (aw_queue.size() != 0 || beat != 0)
        fail($sformatf("%s: %0d bursts lack W beats (beat %0d)", when, aw_queue.size(), beat));
      if (outstanding != 0)
        fail($sformatf("%s: %0d bursts without a response", when, outstanding));
    endtask

    task automatic ring_lock();
      while (ring_busy)
        @(posedge ring_clk);
      ring_busy = 1;
    endtask

    task automatic ring_unlock();
      ring_busy = 0;
    endtask

    // Drive a burst of bytes a quarter period after each rising edge, then an idle cycle.
    // With now set, the first byte goes out at once, for the first cycle after a reset.
    task automatic ring_send(bit [7:0] bytes[$], output longint first_cycle, input bit now = 0);
      if (!now) begin
        @(posedge ring_clk);
        #2.5;
      end
      first_cycle = ring_cycle;
      foreach (bytes[i]) begin
        ring_tx_valid = 1;
        ring_tx_data = bytes[i];
        @(posedge ring_clk);
        #2.5;
      end
      ring_tx_valid = 0;
      ring_tx_data = 0;
      @(posedge ring_clk);
      #2.5;
    endtask

    // Take the next burst that comes back, or nothing within the limit
    task automatic ring_receive(output bit [7:0] bytes[$], output longint first_cycle, input int limit = 24);
      int count;
      bytes.delete();
      first_cycle = 0;
      count = 0;
      while (rx_lengths.size() == 0 && count < limit) begin
        @(posedge ring_clk);
        count++;
      end
      if (rx_lengths.size() == 0)
        return;
      repeat (rx_lengths[0])
        bytes.push_back(rx_bytes.pop_front());
      first_cycle = rx_first_cycle.pop_front();
      void'(rx_lengths.pop_front());
      last_activity <= cycle;
    endtask

    task automatic ring_flush();
      wait_ring_cycles(4);
      ring_clear();
    endtask

    // One frame out and back
    task automatic ring_frame(bit [7:0] bytes[$], output bit [7:0] reply[$]);
      longint sent;
      longint returned;
      ring_lock();
      ring_send(bytes, sent);
      ring_receive(reply, returned);
      ring_unlock();
      ring_frames++;
    endtask

    task automatic ring_write(int number, bit [31:0] value);
      bit [7:0] bytes[$];
      bit [7:0] reply[$];
      bytes = {header(NODE_ID, 1), 8'(number), value[7:0], value[15:8], value[23:16], value[31:24]};
      ring_frame(bytes, reply);
      if (reply.size() != 6)
        fail($sformatf("ring write of register %0d came back with %0d bytes", number, reply.size()));
      else if (reply[0] != (bytes[0] | 8'h40))
        fail($sformatf("ring write of register %0d came back as %h %h %h %h %h %h, with no acknowledge", number,
                       reply[0], reply[1], reply[2], reply[3], reply[4], reply[5]));
      else
        for (int i = 1; i < 6; i++)
          if (reply[i] != bytes[i])
            fail($sformatf("ring write of register %0d came back with byte %0d changed", number, i));
    endtask

    task automatic ring_read(int number, output bit [31:0] value);
      bit [7:0] bytes[$];
      bit [7:0] reply[$];
      bytes = {header(NODE_ID, 0), 8'(number), 8'h5a, 8'ha5, 8'h3c, 8'hc3};
      ring_frame(bytes, reply);
      value = 0;
      if (reply.size() != 6)
        fail($sformatf("ring read of register %0d came back with %0d bytes", number, reply.size()));
      else if (reply[0] != (bytes[0] | 8'h40) || reply[1] != bytes[1])
        fail($sformatf("ring read of register %0d came back with header %h and number %h", number, reply[0], reply[1]));
      else
        value = {reply[5], reply[4], reply[3], reply[2]};
    endtask

    task automatic expect_register(int number, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] value;
      ring_read(number, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s: register %0d reads %h, expected %h under mask %h", what, number, value, expected, mask));
    endtask

    task automatic read_status(output bit [31:0] status);
      // Let the ring side's copy catch up with the core first
      wait_ring_cycles(18);
      ring_read(REG_STATUS, status);
    endtask

    task automatic write_config(bit [39:0] base, int size, int free_index, bit strip, bit enable);
      ring_write(REG_PB_BASE_LO, base[31:0]);
      ring_write(REG_PB_BASE_HI, 32'(base[39:32]));
      ring_write(REG_PB_SIZE, 32'(size));
      ring_write(REG_FREE_INDEX, 32'(free_index));
      ring_write(REG_CTRL, {30'b0, strip, enable});
      wr_base = base;
      wr_size = size;
      wr_free = free_index;
      wr_ctrl = {strip, enable};
    endtask

    task automatic commit();
      cfg_base = {wr_base[39:6], 6'b0};
      cfg_first = wr_base[39:6];
      cfg_size = wr_size;
      model.set_strip_en(wr_ctrl[1]);
      accept_allowed = wr_ctrl[0];
      ring_write(REG_COMMIT, rand32());
      wait_cycles(16);
    endtask

    task automatic check_pass();
      pbw_pass pass;
      bit [31:0] base_value;
      bit [31:0] end_value;
      bit [31:0] count_value;
      int base;
      int pass_end;
      int used;
      int slack;
      int skipped;
      int end_index;
      bit end_lap_odd;
      int index;
      int seen[int];
      bit [33:0] block;
      bit [511:0] data;
      string problem;
      code_area_t read_blocks[$];
      longint pulse_cycle;

      if (ends_accepted <= passes_checked)
        fail("prim_pass_done pulsed before its end-of-pass marker was accepted");
      if (model.finished.size() == 0) begin
        fail("prim_pass_done pulsed with no pass ended");
        return;
      end
      pass = model.finished.pop_front();
      pulse_cycle = pulse_cycle_of[passes_checked + 1];
      passes_since_reset++;
      serial++;

      // Read the pass registers once the ring copy is fresh
      wait_ring_cycles(18);
      ring_read(REG_LAST_PASS_BASE, base_value);
      ring_read(REG_LAST_PASS_END, end_value);
      ring_read(REG_PASS_COUNT, count_value);
      base = int'(base_value[19:0]);
      pass_end = int'(end_value[19:0]);
      last_end = pass_end;
      last_base = base;
      last_pass = pass;
      pass_base_of[serial] = base;
      pass_end_of[serial] = pass_end;
      if (count_value[15:0] != 16'(passes_since_reset))
        fail($sformatf("PASS_COUNT is %0d after %0d passes", count_value[15:0], passes_since_reset));
      if (base_value[31:20] != 0 || end_value[31:20] != 0)
        fail("LAST_PASS_BASE or LAST_PASS_END has bits above 19 set");
      if (base_known && base != expected_base)
        fail($sformatf("pass %0d has base %0d, expected %0d", serial, base, expected_base));
      if (base + BINS > cfg_size)
        fail($sformatf("pass %0d has base %0d, so its head blocks pass the region's end (%0d blocks)", serial, base, cfg_size));
      if (pass_end > cfg_size)
        fail($sformatf("LAST_PASS_END %0d is outside the region", pass_end));

      // Name block 0 by the lap that next is in when it gets there
      if (pass_end == 0 || pass_end == cfg_size) begin
        end_index = 0;
        end_lap_odd = !base_lap_odd;
        if (!base_known)
          end_lap_odd = pass_end == cfg_size;
        else if (pass_end != (end_lap_odd ? cfg_size : 0))
          fail($sformatf("pass %0d ends at block 0 in a lap that names it %0d, but LAST_PASS_END reads %0d",
                         serial, end_lap_odd ? cfg_size : 0, pass_end));
        used = cfg_size - base;
      end else begin
        end_index = pass_end;
        end_lap_odd = pass_end > base ? base_lap_odd : !base_lap_odd;
        used = span(base, pass_end);
      end

      // When the next 512 heads do not fit below the region's end, the pass ends at block 0
      if (end_index + BINS > cfg_size)
        fail($sformatf("pass %0d ends at %0d, where the next heads do not fit below %0d, so LAST_PASS_END must read %0d",
                       serial, pass_end, cfg_size, end_lap_odd ? 0 : cfg_size));
      expected_base = end_index + BINS <= cfg_size ? end_index : 0;
      base_lap_odd = end_index + BINS <= cfg_size ? end_lap_odd : !end_lap_odd;
      base_known = 1;

      // Allow one set of full pools and one more for every slice reset that emptied them. A pass that
      // ends at block 0 also holds the blocks skipped after its last next, which lay above N - 512.
      skipped = end_index == 0 ? BINS - 1 : 0;
      slack = POOL_BLOCKS * (1 + (pool_refills.exists(serial) ? pool_refills[serial] : 0));
      if (used < pass.total_blocks || used > pass.total_blocks + slack + skipped && !unbounded.exists(serial))
        fail($sformatf("pass %0d took %0d blocks from the allocator for %0d blocks of lists", serial, used, pass.total_blocks));

      // Follow every list from its head block
      problem = "";
      for (int g = 0; g < BINS && problem == ""; g++) begin
        index = base + g;
        read_blocks.delete();
        foreach (pass.blocks[g][j]) begin
          if (index < 0 || index >= cfg_size) begin
            problem = $sformatf("bin %0d block %0d has index %0d, outside the region", g, j, index);
            break;
          end
          if (span(base, index) >= used) begin
            problem = $sformatf("bin %0d block %0d has index %0d, outside the pass (%0d to %0d)", g, j, index, base, pass_end);
            break;
          end
          if (seen.exists(index)) begin
            problem = $sformatf("bin %0d block %0d has index %0d, already in the list of bin %0d", g, j, index, seen[index]);
            break;
          end
          if (live_pass_of.exists(index)) begin
            problem = $sformatf("bin %0d block %0d has index %0d, already in checked pass %0d", g, j, index, live_pass_of[index]);
            break;
          end
          seen[index] = g;
          block = cfg_first + 34'(index);
          if (!memory.exists(block) || !write_count.exists(block)) begin
            problem = $sformatf("bin %0d block %0d (index %0d) was never written", g, j, index);
            break;
          end
          if (write_count[block] != 1) begin
            problem = $sformatf("bin %0d block %0d (index %0d) was written %0d times", g, j, index, write_count[block]);
            break;
          end

          // The whole pass is in memory, with every response, before prim_pass_done
          if (!response_cycle.exists(block) || response_cycle[block] >= pulse_cycle) begin
            problem = $sformatf("bin %0d block %0d (index %0d) had no write response before prim_pass_done at cycle %0d",
                                g, j, index, pulse_cycle);
            break;
          end
          data = memory[block];
          read_blocks.push_back(data[479:0]);
          if (data[479:0] != pass.blocks[g][j]) begin
            problem = describe_mismatch(g, j, index, read_blocks, pass.blocks[g][j]);
            break;
          end
          if (data[511:500] != 0) begin
            problem = $sformatf("bin %0d block %0d (index %0d) has bits 511:500 = %h", g, j, index, data[511:500]);
            break;
          end
          if (j == pass.blocks[g].size() - 1 && data[499:480] != 0) begin
            problem = $sformatf("bin %0d last block (index %0d) has next index %0d, not 0", g, index, data[499:480]);
            break;
          end
          index = int'(data[499:480]);
        end
      end
      if (problem != "") begin
        fail($sformatf("pass %0d: %s", serial, problem));
        return;
      end

      // Keep the blocks until software frees the pass
      foreach (seen[i]) begin
        live_pass_of[i] = int'(serial);
        void'(write_count.delete(cfg_first + 34'(i)));
      end
      blocks_checked += pass.total_blocks;
      pairs_checked += pass.total_pairs;
      problem = self_check(pass);
      if (problem != "")
        fail(problem);
      $display("pass %0d checked: base %0d, end %0d, %0d pairs in %0d blocks", serial, base, pass_end, pass.total_pairs, pass.total_blocks);

      if (free_as_read)
        free_through(pass_end, serial);
    endtask

    // Free every checked pass up to one that ended at pass_end
    task automatic free_through(int pass_end, longint last_serial);
      int stale[$];
      foreach (live_pass_of[i])
        if (live_pass_of[i] <= last_serial)
          stale.push_back(i);
      foreach (stale[i])
        live_pass_of.delete(stale[i]);
      ring_write(REG_FREE_INDEX, 32'(pass_end));
      wr_free = pass_end;
      ring_write(REG_COMMIT, 0);
    endtask

    // Wait until every pass put so far has pulsed and been checked
    task automatic wait_checks(int limit = 200000);
      longint deadline;
      deadline = cycle + limit;
      while (passes_checked < ends_put) begin
        @(posedge clk);
        if (cycle > deadline) begin
          fail($sformatf("prim_pass_done came for %0d of %0d passes", pass_done_count, ends_put));
          return;
        end
      end
    endtask

    task automatic end_pass();
      wait_checks();
      put(make_end_of_pass() | (prim_t'(rand32()) & ~(prim_t'(1) << 90)) | (prim_t'(rand32()) << 60));
    endtask

    task automatic wait_pass_done(longint count, int limit = 200000);
      longint deadline;
      deadline = cycle + limit;
      while (pass_done_count < count) begin
        @(posedge clk);
        if (cycle > deadline) begin
          fail($sformatf("prim_pass_done %0d did not come", count));
          return;
        end
      end
    endtask

    // Bring a bin to hold exactly the given number of whole 64-bit words
    task automatic fill_words(int g, int words);
      int gap;
      while (model.words_held(g) < words) begin
        gap = 64 * words - model.offset[g];
        if (!strip_ready(g) || gap >= 66)
          put(restart_on(g));
        else
          put(strip_on(g, chance(50), 0));
      end
    endtask

    // Bring a bin's open block to at least the given offset without closing it
    task automatic fill_to(int g, int offset);
      prim_t word;
      while (model.offset[g] < offset) begin
        word = restart_on(g);
        if (!fits(g, word) && strip_ready(g)) begin
          word = strip_on(g, 0, 0);
          if (!fits(g, word))
            word = strip_on(g, 0, 1);
        end
        if (!fits(g, word))
          break;
        put(word);
      end
    endtask

    // Put a word on g behind spacing - 1 words on other bins of its slice, so that the pair
    // ahead of it is one, two, three or more stages away
    task automatic spaced(int g, int spacing, prim_t word);
      for (int k = 1; k < spacing; k++)
        put(restart_on(bin_of_slice(slice_of(g), urange(40, 63))));
      put(word);
    endtask

    // Build a word whose code on g has exactly the given length. Restarts of 27, 44, 61 and 78 bits
    // carry a new draw ID, and a restart that happens to match the strip edge gets the cut bit.
    function automatic prim_t sized_code(int g, int length);
      prim_t word;
      bit [19:0] vertex[3];
      bit flag;
      int misses;
      int first;
      if (length == 6 || length == 23) begin
        word = strip_on(g, chance(50), length == 6);
      end else begin
        flag = (length - 27) % 17 == 0 && length >= 27;
        misses = flag ? (length - 27) / 17 : (length - 15) / 17;
        if (flag && model.last_draw[g] == draw)
          draw = draw + 1;
        foreach (vertex[k])
          vertex[k] = model.fill[g] > 0 ? model.fifo[g][urange(0, model.fill[g] - 1)] : fresh_vertex();
        first = urange(0, 2);
        for (int k = 0; k < misses; k++)
          vertex[(first + k) % 3] = fresh_vertex();
        word = single(g, vertex[0], vertex[1], vertex[2]);
        if (model.code_op(g, word) != OP_RESTART)
          word[91] = 1;
      end
      if (model.code_length(g, word) != length)
        fail($sformatf("could not build a %0d-bit code on bin %0d, got %0d bits", length, g, model.code_length(g, word)));
      return word;
    endfunction

    // Search the offsets that codes of 6 to 66 bits reach from g's open block, closes included,
    // for the nearest one at which a code of the given length ends on a 64-bit word
    function automatic bit plan_fillers(int g, int length, ref int fillers[$]);
      int steps[$];
      int came_from[CLOSE_LIMIT + 1];
      int step_of[CLOSE_LIMIT + 1];
      int frontier[$];
      int here;
      int there;
      int goal;
      int boundary;
      steps = strip_ready(g) ? '{6, 23, 15, 32, 49, 66} : '{15, 32, 49, 66};
      boundary = length < 64 ? 64 - length : 128 - length;
      foreach (came_from[o])
        came_from[o] = -1;
      came_from[model.offset[g]] = model.offset[g];
      frontier.push_back(model.offset[g]);
      goal = -1;
      while (frontier.size() > 0 && goal < 0) begin
        here = frontier.pop_front();
        foreach (steps[k]) begin
          there = here + steps[k] <= CLOSE_LIMIT ? here + steps[k] : steps[k];
          if (came_from[there] >= 0)
            continue;
          came_from[there] = here;
          step_of[there] = steps[k];
          frontier.push_back(there);
          if (there % 64 == boundary && there + length <= CLOSE_LIMIT) begin
            goal = there;
            break;
          end
        end
      end
      fillers.delete();
      if (goal < 0)
        return 0;
      for (int o = goal; o != model.offset[g]; o = came_from[o])
        fillers.push_front(step_of[o]);
      return 1;
    endfunction

    // Send codes of every length that end exactly on a 64-bit word, on one bin of each slice, with
    // the same bin's pair ahead in EN, in PK, just written, or in the RAM
    task automatic word_edges();
      int lengths[10] = '{6, 23, 15, 27, 32, 44, 49, 61, 66, 78};
      int fillers[$];
      int g;
      prim_t word;
      for (int s = 0; s < 8; s++) begin
        g = bin_of_slice(s, urange(0, 39));
        put(restart_on(g));
        foreach (lengths[i])
          for (int spacing = 1; spacing <= 4; spacing++) begin
            if (!plan_fillers(g, lengths[i], fillers)) begin
              fail($sformatf("no codes bring bin %0d to a word boundary for a %0d-bit code", g, lengths[i]));
              return;
            end
            foreach (fillers[k])
              put(sized_code(g, fillers[k]));
            word = sized_code(g, lengths[i]);
            if ((model.offset[g] % 64 + lengths[i]) % 64 != 0 || model.offset[g] + lengths[i] > CLOSE_LIMIT)
              fail($sformatf("the %0d-bit code on bin %0d starts at %0d, not on a word boundary", lengths[i], g, model.offset[g]));
            spaced(g, spacing, word);
          end
      end
    endtask

    // Restarts that hit the oldest valid FIFO entries at fills of 3 to 6, then, in the next pass,
    // strip codes on vertices that the bin held before its list ended
    task automatic fifo_edges();
      int g;
      int fill;
      bit [19:0] old[160][REUSE_DEPTH];
      for (int s = 0; s < 8; s++)
        for (int route = 0; route < 4; route++)
          for (int spacing = 1; spacing <= 5; spacing++) begin
            g = bin_of_slice(s, 5 * route + spacing - 1);
            spaced(g, spacing, restart_on(g));
            if (route == 3)
              spaced(g, spacing, restart_on(g));
            else
              for (int k = 0; k < route; k++)
                spaced(g, spacing, strip_on(g, 0, 0));
            fill = model.fill[g];
            spaced(g, spacing, single(g, fresh_vertex(), model.fifo[g][fill - 1], model.fifo[g][fill - 2]));
            spaced(g, spacing, single(g, fresh_vertex(), model.fifo[g][0], model.fifo[g][model.fill[g] - 1]));
          end
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 20; c++)
          for (int e = 0; e < REUSE_DEPTH; e++)
            old[20 * s + c][e] = model.fifo[bin_of_slice(s, c)][e];
      end_pass();

      // Entries past the fill are stale and must never hit, whether they kept old vertices or were
      // zeroed, so strip codes probe each old vertex and zero at fills of 3 to 5
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 20; c++) begin
          bit [39:0] edge_pair;
          g = bin_of_slice(s, c);
          if (c % 4 == 0)
            spaced(g, c % 5 + 1, single(g, old[20 * s + c][3], old[20 * s + c][4], old[20 * s + c][5]));
          else
            spaced(g, c % 5 + 1, restart_on(g));
          for (int k = 0; k < 4; k++) begin
            edge_pair = model.strip_edge(g);
            spaced(g, c % 5 + 1, single(g, edge_pair[39:20], edge_pair[19:0],
                                        k == c % 4 ? 20'h0 : old[20 * s + c][(c + k) % REUSE_DEPTH]));
          end
        end
    endtask

    // Power control
    task automatic raise_iso(real fraction);
      #(period_ns * fraction);
      pwr_iso_en_tx = 1;
      iso_rise_cycle = cycle;
    endtask

    task automatic power_up(int limit = 5000);
      longint deadline;
      pool_refills[pulses_total + 1] = pool_refills.exists(pulses_total + 1) ? pool_refills[pulses_total + 1] + 1 : 1;
      #(period_ns * 0.43);
      pwr_iso_en_tx = 0;
      deadline = cycle + limit;
      wait_cycles(8);
      while (!prim_ready) begin
        @(posedge clk);
        if (cycle > deadline) begin
          fail($sformatf("prim_ready did not rise within %0d cycles of power-up", limit));
          return;
        end
      end
    endtask

    // Start a run: both resets, then a configuration that enables the core
    task automatic boot(bit [39:0] base, int size, bit strip);
      longint deadline;
      bit [31:0] status;
      rst_n_tx = 0;
      ring_rst_n_tx = 0;
      pwr_iso_en_tx = 0;
      scan_en_tx = 0;
      scan_in = 0;
      #80.3;
      ring_rst_n_tx = 1;
      #7.77;
      rst_n_tx = 1;
      wait_ring_cycles(4);
      ring_flush();
      write_config(base, size, 0, strip, 1);
      commit();
      deadline = cycle + 3000;
      while (!prim_ready) begin
        @(posedge clk);
        if (cycle > deadline) begin
          fail("prim_ready did not rise after the first commit");
          return;
        end
      end
      read_status(status);
      if (!status[ST_ENABLED] || !status[ST_SLICES_READY] || status[ST_ISO_ERROR] || status[ST_BRESP_ERROR] || status[ST_PASS_OPEN])
        fail($sformatf("STATUS after the first commit is %h", status));
      expect_register(REG_PASS_BASE, 0, 32'hfffff, "base of the first pass");
    endtask

    // Core reset in the middle of whatever runs
    task automatic core_reset();
      #(period_ns * 0.31);
      rst_n_tx = 0;
      #(period_ns * 20.3);
      offer = 0;
      send_queue.delete();
      model.discard();
      live_pass_of.delete();
      write_count.delete();
      accept_allowed = 0;
      passes_since_reset = 0;
      pass_done_count <= passes_checked;
      ends_put = passes_checked;
      ends_accepted <= passes_checked;
      expected_base = 0;
      base_lap_odd = 0;
      base_known = 1;
      wait_ring_cycles(6);
      offer = 1;
    endtask

    // Drain the port and account for every block a step wrote
    task automatic end_step();
      wait_checks();
      wait_axi_quiet(64);
      check_slave_idle($sformatf("end of step %s", step_name));
      if (write_count.size() != 0)
        fail($sformatf("%0d blocks were written that belong to no checked list", write_count.size()));
      $display("step %s done at cycle %0d", step_name, cycle);
    endtask

    // Start the next step from a bench as fresh as at time 0, apart from its totals
    task automatic clear_bench();
      offer = 1;
      send_queue.delete();
      model.discard();
      accept_allowed = 0;
      discarding = 0;
      live_pass_of.delete();
      write_count.delete();
      memory.delete();
      response_cycle.delete();
      pool_refills.delete();
      unbounded.delete();
      passes_since_reset = 0;
      pass_done_count <= passes_checked;
      pulses_total <= passes_checked;
      ends_put = passes_checked;
      ends_accepted <= passes_checked;
      expected_base = 0;
      base_lap_odd = 0;
      base_known = 1;
      free_as_read = 0;
      aw_ready_percent = 100;
      w_ready_percent = 100;
      aw_low_until = 0;
      w_low_until = 0;
      b_latency_min = 1;
      b_latency_max = 1;
      bresp_error_burst = -1;
    endtask

    // End of a run
    task automatic finish_run();
      $display("run %s: %0d passes, %0d words, %0d pairs and %0d blocks checked, %0d W beats, at most %0d bursts outstanding, %0d ring frames, codes %0d continue %0d swap %0d restart %0d link",
               test, serial, words_accepted, pairs_checked, blocks_checked, w_beats, most_outstanding, ring_frames,
               model.codes_by_op[0], model.codes_by_op[1], model.codes_by_op[2], model.codes_by_op[3]);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask

    // Stop a run that cannot go on, such as one whose pass never ends
    task automatic abandon_run(string text);
      fail(text);
      $display("run %s stopped in step %s after %0d passes", test, step_name, serial);
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask

    // Hand-worked codes, so that a wrong model fails every run
    task automatic check_model_by_hand();
      pbw_model hand;
      pbw_pass pass;
      code_area_t expected;
      hand = new();

      // Restart with draw ID on an empty bin, continue, swap with a hit, restart with two hits
      hand.accept(make_prim(20'h1, 20'h2, 20'h3, 0, 0, 0, 0, 12'h0a5));
      hand.accept(make_prim(20'h3, 20'h2, 20'h4, 0, 0, 0, 0, 12'h0a5));
      hand.accept(make_prim(20'h4, 20'h3, 20'h1, 0, 0, 0, 0, 12'h0a5));
      hand.accept(make_prim(20'h9, 20'h1, 20'h3, 0, 0, 0, 0, 12'h0a5));

      // Eight restarts with draw ID changes off: the eighth closes the head block at 474
      for (int i = 0; i < 8; i++)
        hand.accept(make_prim(20'(100 + 3 * i), 20'(101 + 3 * i), 20'(102 + 3 * i), 1, 1, 0, 0, 12'h7));

      // A full FIFO whose oldest entry is hit and pushed again, then a swap over it
      hand.accept(make_prim(20'h11, 20'h12, 20'h13, 2, 2, 0, 0, 12'h1));
      hand.accept(make_prim(20'h14, 20'h15, 20'h16, 2, 2, 0, 0, 12'h1));
      hand.accept(make_prim(20'h17, 20'h18, 20'h11, 2, 2, 0, 0, 12'h1));
      hand.accept(make_prim(20'h18, 20'h11, 20'h19, 2, 2, 0, 0, 12'h1));
      hand.accept(make_end_of_pass());
      pass = hand.finished.pop_front();

      expected = 480'h0c00_0040_0001_052e;
      expected |= 480'h20 << 78;
      expected |= 480'h1d << 101;
      expected |= 480'h5100_0092 << 107;
      expected |= 480'h7 << 139;
      if (pass.blocks[0].size() != 1 || pass.blocks[0][0] != expected)
        fail("model: hand-worked codes of bin 0 differ");

      if (pass.blocks[1].size() != 2 || pass.blocks[1][0][479:474] != 6'b000011 || pass.blocks[1][1][68:66] != 3'b111 ||
          pass.blocks[1][1][65:0] != {20'(123), 1'b0, 20'(122), 1'b0, 20'(121), 1'b0, 1'b0, 2'b10})
        fail("model: the close at offset 474 of bin 1 differs");

      // Third restart hits entry 5; the swap hits entry 0 and carries 0x19
      expected = pass.blocks[2][0];
      if (expected[78 + 66 + 3 +: 21] != {20'h17, 1'b0} || expected[78 + 66 + 3 + 42 +: 4] != 4'b1011 ||
          expected[78 + 66 + 49 +: 2] != 2'b01 || expected[78 + 66 + 49 + 2 +: 21] != {20'h19, 1'b0})
        fail("model: the hit on a pushed-again entry of bin 2 differs");

      if (pass.blocks[3].size() != 1 || pass.blocks[3][0] != 480'h7)
        fail("model: an empty bin's head block differs");
      if (self_check(pass) != "")
        fail($sformatf("model: %s", self_check(pass)));
    endtask

    task measure_write_window();
      window_done = 0;
      wait (w_beats > window_beats_before);
      wait_cycles(window_warm_up);
      window_beats_at_start = w_beats;
      window_from = cycle;
      wait (words_accepted >= window_last_word);
      window_beats = w_beats - window_beats_at_start;
      window_to = cycle;
      window_cycles = window_to - window_from;
      window_done = 1;
    endtask

    // Run the peak workload: large rectangles under restart codes
    task automatic run_workload();
      longint beats_before;
      longint first_cycle;
      boot(BASE_A, SIZE_LARGE, 1);

      // The window runs from 100 cycles after the first W beat to the transfer of the last
      // primitive before the marker. Blocks wait for the port during all of it.
      $display("workload: 64 large rectangles of random size and position");
      window_last_word = words_accepted + 64;
      window_warm_up = 100;
      window_beats_before = w_beats;
      fork
        measure_write_window();
      join_none
      for (int i = 0; i < 64; i++) begin
        if (chance(5))
          draw = draw + 1;
        put_throttled(random_rectangle(6, 32, 3, 16), 4);
      end
      wait (window_done);
      $display("workload window: cycles %0d to %0d, %0d W beats in %0d cycles", window_from, window_to, window_beats, window_cycles);
      if (window_cycles < 2000)
        fail($sformatf("the workload window is %0d cycles long, too short to measure", window_cycles));
      $display("FIGURE write_beats_pct %0d", window_cycles > 0 ? 100 * window_beats / window_cycles : 0);
      $display("FIGURE workload_from_ns %0d", longint'(real'(window_from) * period_ns));
      $display("FIGURE workload_to_ns %0d", longint'(real'(window_to) * period_ns));
      end_pass();
      wait_checks();

      // Full-screen primitives close every bin in step, for the record only. The 8th and the
      // 15th close all 512 blocks, and the window runs from the pass's first W beat to the
      // last beat of those two waves.
      $display("workload: 15 full-screen restart primitives");
      beats_before = w_beats;
      for (int i = 0; i < 15; i++)
        put_throttled(make_prim(20'(rand32()), 20'(rand32()), 20'(rand32()), 0, 31, 0, 15, draw), 4);
      wait (w_beats > beats_before);
      first_cycle = cycle;
      wait (w_beats >= beats_before + 2 * BINS * 4);
      $display("workload full-screen window: cycles %0d to %0d, %0d W beats", first_cycle, cycle, 2 * BINS * 4);
      $display("FIGURE fullscreen_write_beats_pct %0d", 100 * 2 * BINS * 4 / (cycle - first_cycle + 1));
      end_pass();
    endtask

    task measure_rate();
      wait (words_accepted >= rate_first_word + 100);
      rate_from_cycle = last_accept_cycle;
      wait (words_accepted >= rate_first_word + 700);
      rate_to_cycle = last_accept_cycle;
    endtask

    // Measure one slice's rate on single-bin primitives of its own bins
    task automatic run_encode_rate();
      int g;
      int percent;
      int worst;
      boot(BASE_A, SIZE_LARGE, 1);
      worst = 100;
      for (int s = -1; s < 8; s++) begin
        if (s < 0)
          $display("encode_rate: 800 single-bin primitives on slice 0, 40 back to back on each bin");
        else
          $display("encode_rate: 800 restart primitives back to back on one bin of slice %0d", s);
        wait_words_sent();
        wait_axi_quiet(20);
        rate_first_word = words_accepted;
        rate_from_cycle = 0;
        rate_to_cycle = 0;
        fork
          measure_rate();
        join_none

        // Restart codes close a block every seven pairs, which keeps the outbound buffer busiest
        g = bin_of_slice(s < 0 ? 0 : s, urange(0, 63));
        for (int i = 0; i < 800; i++) begin
          if (s < 0)
            g = bin_of_slice(0, (i / 40) * 3 % 64);
          put_throttled(s < 0 ? mixed_on(g) : restart_on(g), 12);
        end
        wait_words_sent();
        wait (rate_to_cycle > 0);
        percent = rate_to_cycle > rate_from_cycle ? int'(100 * 600 / (rate_to_cycle - rate_from_cycle)) : 0;
        $display("encode_rate window: 600 primitives from cycle %0d to %0d, %0d%%", rate_from_cycle, rate_to_cycle, percent);
        if (percent < worst)
          worst = percent;
      end
      $display("FIGURE slice_pairs_pct %0d", worst);
      if (worst < 98)
        fail($sformatf("a slice encoded %0d%% of cycles, below the 98%% that one pair a cycle allows for", worst));

      $display("encode_rate: codes of every length ending on a word boundary, on one bin of each slice");
      word_edges();
      end_pass();
    endtask

    // Measure the close latency of a single-bin primitive, outer slices first
    task automatic run_latency();
      int slices[8] = '{0, 3, 4, 7, 1, 2, 5, 6};
      int worst;
      int g;
      longint accepted;
      longint beats;
      longint latency;
      boot(BASE_A, SIZE_LARGE, 1);
      worst = 0;
      foreach (slices[s]) begin
        for (int k = 0; k < 2; k++) begin
          g = bin_of_slice(slices[s], k == 0 ? 0 : 63);
          fill_to(g, CLOSE_LIMIT - 66 + 1);
          wait_words_sent();
          wait_axi_quiet(40);
          accepted = words_accepted;
          beats = first_beats;
          put(restart_on(g));
          wait (words_accepted > accepted);
          wait (first_beats > beats);
          latency = first_beat_cycle - last_accept_cycle;
          if (last_aw_block != cfg_first + 34'(expected_base + g))
            fail($sformatf("the closed head block of bin %0d went to block %h, not %h", g, last_aw_block, cfg_first + 34'(expected_base + g)));
          $display("latency: slice %0d bin %0d closes in %0d cycles", slices[s], g, latency);
          if (latency > worst)
            worst = int'(latency);
        end
      end
      $display("FIGURE close_latency_cycles %0d", worst);
      end_pass();
      wait_checks();
      check_first_pointers();
    endtask

    // The pools start empty in this pass and are refilled round robin, one index a cycle, from its
    // first word, so the first eight indices after the heads go one to each slice. Each slice's first
    // close takes the oldest index of its pool, which shows in the closed head block's next index.
    task automatic check_first_pointers();
      int g;
      int index;
      int owner[int];
      bit [511:0] data;
      $display("latency: first pool index of every slice, from the next index of its first closed block");
      for (int s = 0; s < 8; s++) begin
        g = bin_of_slice(s, 0);
        if (last_pass == null || last_pass.blocks[g].size() < 2) begin
          fail($sformatf("bin %0d did not close, so the first pool index of slice %0d is not seen", g, s));
          continue;
        end
        if (!memory.exists(cfg_first + 34'(last_base + g))) begin
          fail($sformatf("the head block of bin %0d is not in memory", g));
          continue;
        end
        data = memory[cfg_first + 34'(last_base + g)];
        index = int'(data[499:480]);
        if (index < last_base + BINS || index >= last_base + BINS + 8)
          fail($sformatf("slice %0d took index %0d first, outside the first eight after the heads (%0d to %0d)",
                         s, index, last_base + BINS, last_base + BINS + 7));
        else if (owner.exists(index))
          fail($sformatf("slices %0d and %0d both took index %0d first", owner[index], s, index));
        owner[index] = s;
      end
    endtask

    // Backpressure on both request channels, with same-bin pairs held behind a close
    task automatic run_backpressure();
      int a;
      int b;
      int c;
      int pattern;
      int slice;
      boot(BASE_A, SIZE_LARGE, 1);
      b_latency_min = 1;
      b_latency_max = 40;
      for (int pass_number = 0; pass_number < 3; pass_number++) begin
        $display("backpressure: pass %0d", pass_number);
        aw_ready_percent = 50;
        w_ready_percent = 40;

        // Hold responses back in the last pass to reach the limit of outstanding bursts
        if (pass_number == 2) begin
          aw_ready_percent = 100;
          w_ready_percent = 100;
          b_latency_min = 60;
          b_latency_max = 120;
        end
        for (int i = 0; i < 30; i++)
          put_throttled(random_rectangle(2, 12, 1, 6), 6);

        for (int round = 0; round < 16; round++) begin
          slice = urange(0, 7);
          a = bin_of_slice(slice, urange(0, 20));
          b = bin_of_slice(slice, urange(21, 41));
          c = bin_of_slice(slice, urange(42, 63));
          pattern = urange(0, 2);

          // Fill the outbound path with closes, then hold the port
          if (pattern == 1)
            fill_to(b, CLOSE_LIMIT - 66 + 1);
          else
            fill_to(c, CLOSE_LIMIT - 66 + 1);
          wait_words_sent();
          w_low_until = cycle + urange(100, 400);
          aw_low_until = cycle + urange(0, 300);
          for (int k = 0; k < 6; k++) begin
            int p;
            p = bin_of_slice(slice, urange(0, 63));
            if (p != a && p != b && p != c) begin
              fill_to(p, CLOSE_LIMIT - 66 + 1);
              put(restart_on(p));
            end
          end

          // Send A A A, or A B A with B closing, or A B C A with C closing
          put(restart_on(a));
          if (pattern == 0) begin
            put(strip_on(a, 0, 0));
            put(strip_on(a, 1, 1));
          end else begin
            put(restart_on(b));
            if (pattern == 2)
              put(restart_on(c));
            put(strip_on(a, 0, 0));
          end
          wait_words_sent();
        end
        aw_ready_percent = 70;
        w_ready_percent = 70;
        end_pass();
      end
      aw_ready_percent = 100;
      w_ready_percent = 100;
    endtask

    // End of pass over partly filled blocks, over closes in consecutive cycles and with markers back to back
    task automatic run_end_of_pass();
      int targets[4] = '{0, 1, 3, 7};
      int closing[8];
      int g;
      int a;
      int b;
      boot(BASE_B, SIZE_LARGE, 1);

      $display("end_of_pass: every bin non-empty, then bins holding 0, 1, 3 and 7 words at the marker");
      put(make_prim(20'(rand32()), 20'(rand32()), 20'(rand32()), 0, 31, 0, 15, draw));
      for (int i = 0; i < 96; i++) begin
        g = urange(0, BINS - 1);
        if (targets[i % 4] == 0) begin
          // Close a block and open the next one with a 23-bit strip code
          fill_to(g, CLOSE_LIMIT - 17);
          if (strip_ready(g))
            put(strip_on(g, 0, 0));
        end else begin
          fill_words(g, targets[i % 4]);
        end
      end
      end_pass();

      $display("end_of_pass: two-bin restart primitives over bins of one slice");
      for (int i = 0; i < 120; i++) begin
        int x;
        int y;
        x = urange(0, 27);
        y = urange(0, 15);
        put_throttled(make_prim(20'(rand32()), 20'(rand32()), 20'(rand32()), x, x + 4, y, y, draw), 6);
      end
      for (int i = 0; i < 120; i++) begin
        a = bin_of_slice(5, 10);
        b = bin_of_slice(5, 11);
        put_throttled(restart_on(i % 2 == 0 ? a : b), 6);
      end
      end_pass();

      $display("end_of_pass: a single-bin stream of restart codes");
      g = bin_of_slice(2, 33);
      for (int i = 0; i < 80; i++)
        put_throttled(mixed_on(g), 6);
      for (int k = 1; k <= 6; k++) begin
        // Bin A closes and fills word 0 of its next block while bin B completes a word
        a = bin_of_slice(3, 2 * k);
        b = bin_of_slice(3, 2 * k + 1);
        wait_words_sent();
        for (int i = 0; i < 7; i++)
          put(restart_on(a));
        for (int i = 0; i < k; i++)
          put(restart_on(b));
        wait_words_sent();
        wait_cycles(20);
        put(restart_on(a));
        put(restart_on(b));
      end
      for (int i = 0; i < 20; i++)
        put(restart_on(g));
      end_pass();

      $display("end_of_pass: a close on every slice right before the marker, each filling word 0 of its next block");
      foreach (closing[s]) begin
        closing[s] = bin_of_slice(s, urange(0, 63));
        fill_to(closing[s], CLOSE_LIMIT - 66 + 1);
      end
      wait_words_sent();
      wait_cycles(20);
      foreach (closing[s])
        put(restart_on(closing[s]));
      end_pass();

      $display("end_of_pass: restarts on the oldest valid FIFO entries, then on entries that the end of pass left stale");
      fifo_edges();
      end_pass();

      $display("end_of_pass: an empty pass");
      end_pass();

      // Markers close together, with one slice still busy when the others have flushed
      for (int round = 0; round < 3; round++) begin
        $display("end_of_pass: three markers back to back, round %0d", round);
        wait_checks();
        if (round < 2) begin
          g = bin_of_slice(urange(0, 7), urange(0, 63));
          for (int i = 0; i < 40 + 40 * round; i++)
            put(restart_on(g));
        end
        put(make_end_of_pass());
        if (round == 1)
          put(restart_on(urange(0, BINS - 1)));
        put(make_end_of_pass());
        put(make_end_of_pass());
      end
    endtask

    // A small region: pools that run dry in mid-pass, a pass that nearly fills the region, then light passes freed as read
    task automatic run_alloc_full();
      int region;
      int left;
      int held_end;
      longint held_serial;
      int closing[8];
      bit [31:0] status;
      longint accepted;
      region = 1100;
      boot(BASE_A, region, 1);

      $display("alloc_full: a light pass, kept in use");
      for (int i = 0; i < 12; i++)
        put_throttled(random_rectangle(1, 6, 1, 4), 6);
      end_pass();
      wait_checks();
      held_end = last_end;
      held_serial = serial;

      // Ten closes on one bin of every slice need more blocks than the region has left,
      // so every pool runs dry in mid-pass until software frees the pass before
      $display("alloc_full: a pass that runs the pools dry while the pass before is still in use");
      foreach (closing[s])
        closing[s] = bin_of_slice(s, urange(0, 63));
      for (int i = 0; i < 72; i++)
        foreach (closing[s])
          put(restart_on(closing[s]));
      wait_cycles(1500);
      if (send_queue.size() == 0)
        fail("every word was accepted, so the pools never ran dry");
      read_status(status);
      if (!status[ST_ALLOC_STALL])
        fail($sformatf("STATUS is %h while the pools wait for free space, ALLOC_STALL is clear", status));
      $display("alloc_full: %0d words wait with the pools empty, then the pass before is freed", send_queue.size());
      free_through(held_end, held_serial);
      wait_words_sent(5000);
      end_pass();
      wait_checks();
      free_through(last_end, serial);

      $display("alloc_full: one pass that leaves fewer than 100 free blocks");
      while (BINS + model.current.total_blocks < region - 100)
        put_throttled(random_rectangle(4, 10, 2, 6), 6);
      end_pass();
      wait_checks();
      left = free_blocks(wr_free, expected_base, base_lap_odd);
      if (left >= 100)
        fail($sformatf("the pass left %0d free blocks, so the case is not reached", left));

      // The next heads wait for software to free the pass
      accepted = words_accepted;
      put(restart_on(5));
      wait_cycles(1500);
      if (words_accepted != accepted)
        fail("a word of the next pass was accepted before its heads could be reserved");
      read_status(status);
      if (!status[ST_ALLOC_STALL])
        fail($sformatf("STATUS is %h while the next heads wait, ALLOC_STALL is clear", status));
      $display("alloc_full: heads of the next pass wait with %0d blocks free", left);
      free_through(last_end, serial);
      wait_words_sent(3000);

      // Light passes, each freed once checked, until the allocator has wrapped twice
      free_as_read = 1;
      for (int p = 0; p < 7; p++) begin
        $display("alloc_full: light pass %0d", p);
        for (int i = 0; i < 12; i++)
          put_throttled(random_rectangle(1, 6, 1, 4), 6);
        for (int i = 0; i < 384; i++)
          put_throttled(restart_on(bin_of_slice((i / 16) % 8, (7 * (i / 16) + p) % 64)), 6);
        end_pass();
      end
    endtask

    // Core reset in mid-traffic with a configuration written but not committed
    task automatic run_reset_core();
      bit [31:0] status;
      boot(BASE_A, SIZE_LARGE, 1);
      for (int i = 0; i < 40; i++)
        put_throttled(random_rectangle(2, 10, 1, 6), 6);
      end_pass();
      wait_checks();

      $display("reset_core: new base and size written, not committed, then rst_n in mid-traffic");
      write_config(BASE_B, 1 << 15, 0, 1, 1);
      aw_ready_percent = 70;
      w_ready_percent = 60;
      for (int i = 0; i < 200; i++)
        put(random_rectangle(2, 16, 1, 8));
      wait_cycles(1500);
      core_reset();

      // Offer the next pass's words through the reset and in its first cycle after
      for (int i = 0; i < 20; i++)
        put(random_rectangle(2, 16, 1, 8));
      offer = 1;
      expect_register(REG_PB_BASE_LO, BASE_B[31:0], 32'hffff_ffc0, "working PB_BASE_LO through rst_n");
      #(period_ns * 0.37);
      rst_n_tx = 1;
      wait_cycles(400);
      if (send_queue.size() != 20)
        fail("a word was accepted after rst_n before the configuration was committed again");
      read_status(status);
      if (status[ST_ENABLED] || status[ST_ISO_ERROR] || status[ST_BRESP_ERROR] || status[ST_PASS_OPEN])
        fail($sformatf("STATUS after rst_n is %h", status));
      expect_register(REG_PASS_COUNT, 0, 32'hffff, "PASS_COUNT after rst_n");
      expect_register(REG_PB_SIZE, 1 << 15, 32'hfffff, "working PB_SIZE after rst_n");
      expect_register(REG_CTRL, 3, 32'h3, "working CTRL after rst_n");

      // A commit with no new writes takes the half-written configuration
      commit();
      wait_words_sent(5000);
      aw_ready_percent = 100;
      w_ready_percent = 100;
      for (int i = 0; i < 40; i++)
        put_throttled(random_rectangle(2, 10, 1, 6), 6);
      end_pass();
      wait_checks();

      $display("reset_core: a second rst_n with bursts waiting on the port");
      w_ready_percent = 20;
      for (int i = 0; i < 100; i++)
        put(random_rectangle(4, 16, 2, 8));
      wait_cycles(900);
      core_reset();
      put(restart_on(7));
      offer = 1;
      #(period_ns * 0.61);
      rst_n_tx = 1;
      wait_cycles(200);
      if (send_queue.size() != 1)
        fail("a word was accepted after the second rst_n before the commit");
      w_ready_percent = 100;
      commit();
      for (int i = 0; i < 30; i++)
        put_throttled(random_rectangle(2, 10, 1, 6), 6);
      end_pass();
    endtask

    // Ring reset in mid-traffic: the core keeps its committed copy
    task automatic run_reset_ring();
      bit [7:0] bytes[$];
      bit [7:0] reply[$];
      longint first_cycle;
      bit [31:0] value;
      boot(BASE_B, SIZE_LARGE, 1);

      $display("reset_ring: ring_rst_n with a frame in flight and primitives streaming");
      for (int i = 0; i < 60; i++)
        put(random_rectangle(2, 12, 1, 6));
      wait_cycles(300);
      ring_lock();
      fork
        begin
          bytes = {header(NODE_ID, 1), 8'(REG_PB_SIZE), 8'h11, 8'h22, 8'h03, 8'h00};
          ring_send(bytes, first_cycle);
        end
        begin
          wait_ring_cycles(3);
          #1.3;
          ring_rst_n_tx = 0;
        end
      join
      wait_ring_cycles(6);
      #2.1;
      ring_rst_n_tx = 1;
      ring_clear();

      // A frame in the first ring cycle after the reset may be dropped whole, never half-served
      bytes = {header(NODE_ID, 0), 8'(REG_CTRL), 8'h00, 8'h00, 8'h00, 8'h00};
      ring_send(bytes, first_cycle, 1);
      ring_receive(reply, first_cycle);
      if (reply.size() == 6 && (reply[0] != 8'h42 || reply[1] != REG_CTRL || reply[2] != 8'h02))
        fail($sformatf("the read in the first ring cycle after ring_rst_n came back as %h %h %h", reply[0], reply[1], reply[2]));
      $display("reset_ring: the frame in the first cycle after the reset came back with %0d bytes", reply.size());
      ring_flush();
      ring_unlock();

      expect_register(REG_CTRL, 2, 32'hffff_ffff, "CTRL after ring_rst_n");
      expect_register(REG_PB_BASE_LO, 0, 32'hffff_ffff, "PB_BASE_LO after ring_rst_n");
      expect_register(REG_PB_SIZE, 0, 32'hffff_ffff, "PB_SIZE after ring_rst_n");
      wr_base = 0;
      wr_size = 0;
      wr_ctrl = 2'b10;
      for (int i = 0; i < 30; i++)
        put_throttled(random_rectangle(2, 12, 1, 6), 6);
      end_pass();
      wait_checks();

      $display("reset_ring: a write in the first ring cycle after a second reset");
      for (int i = 0; i < 40; i++)
        put(random_rectangle(2, 12, 1, 6));
      ring_lock();
      #1.7;
      ring_rst_n_tx = 0;
      wait_ring_cycles(5);
      #3.3;
      ring_rst_n_tx = 1;
      ring_clear();
      bytes = {header(NODE_ID, 1), 8'(REG_FREE_INDEX), 8'h34, 8'h12, 8'h00, 8'h00};
      ring_send(bytes, first_cycle, 1);
      ring_receive(reply, first_cycle);
      ring_flush();
      ring_unlock();
      ring_read(REG_FREE_INDEX, value);
      if (value != 0 && value != 32'h1234)
        fail($sformatf("FREE_INDEX is %h after a write in the first ring cycle after reset", value));
      if (reply.size() == 6 && reply[0] == 8'h52 && value != 32'h1234)
        fail("a write in the first ring cycle after reset was acknowledged but not taken");
      $display("reset_ring: that write was %s", value == 32'h1234 ? "taken" : "dropped");
      end_pass();
    endtask

    // Slice power cycles between passes, at several times after prim_pass_done
    task automatic run_power_cycle();
      int offsets[8] = '{1, 2, 3, 5, 9, 17, 60, -1};
      bit [31:0] status;
      int g;
      boot(BASE_A, SIZE_LARGE, 1);
      foreach (offsets[k]) begin
        $display("power_cycle: pass %0d, slices off %0d cycles after prim_pass_done", k, offsets[k]);
        // The first words of each pass reuse the draw ID that ended the pass before
        for (int i = 0; i < 8; i++)
          put_throttled(random_rectangle(1, 32, 1, 16), 6);
        for (int i = 0; i < 24; i++) begin
          g = bin_of_slice(i % 8, urange(0, 63));
          put_throttled(mixed_on(g), 6);
        end
        for (int i = 0; i < 10; i++)
          put_throttled(random_rectangle(2, 8, 1, 4), 6);
        end_pass();
        wait_pass_done(pass_done_count + 1);
        if (offsets[k] < 0)
          continue;
        wait_cycles(offsets[k] - 1);
        raise_iso(0.1 + 0.8 * real'(k) / 8.0);
        wait_cycles(urange(40, 200));
        power_up();
        read_status(status);
        if (!status[ST_SLICES_READY] || status[ST_ISO_ERROR])
          fail($sformatf("STATUS after power-up is %h", status));
      end
    endtask

    // Every register, reserved numbers, other nodes' frames and cut frames
    task automatic run_ring_access();
      bit [7:0] bytes[$];
      bit [7:0] reply[$];
      longint sent;
      longint returned;
      bit [31:0] value;
      bit [31:0] patterns[3] = '{32'hffff_ffff, 32'ha5a5_5a5a, 32'h5a5a_a5a5};
      bit [31:0] masks[5] = '{32'h3, 32'hffff_ffc0, 32'hff, 32'hfffff, 32'hfffff};
      int reserved[5] = '{6, 7, 13, 14, 15};
      rst_n_tx = 0;
      ring_rst_n_tx = 0;
      #80.3;
      ring_rst_n_tx = 1;
      #7.77;
      rst_n_tx = 1;
      wait_ring_cycles(4);
      ring_flush();

      $display("ring_access: reset values");
      expect_register(REG_CTRL, 2, 32'hffff_ffff, "CTRL reset value");
      for (int r = 1; r <= 5; r++)
        expect_register(r, 0, 32'hffff_ffff, "reset value");
      for (int r = 9; r <= 12; r++)
        expect_register(r, 0, 32'hffff_ffff, "reset value");
      read_status(value);
      if (value[ST_ENABLED] || value[ST_ISO_ERROR] || value[ST_BRESP_ERROR] || value[ST_PASS_OPEN] || value[31:6] != 0)
        fail($sformatf("STATUS after reset is %h", value));

      // Check the forwarding delay of one ring cycle
      ring_lock();
      bytes = {header(NODE_ID, 0), 8'(REG_CTRL), 8'h0, 8'h0, 8'h0, 8'h0};
      ring_send(bytes, sent);
      ring_receive(reply, returned);
      ring_unlock();
      if (reply.size() != 6 || returned - sent != 1)
        fail($sformatf("a frame came back %0d ring cycles after it was sent, not 1", returned - sent));

      $display("ring_access: working registers written and read back");
      foreach (patterns[p])
        for (int r = 0; r < 5; r++) begin
          ring_write(r, patterns[p]);
          expect_register(r, patterns[p] & masks[r], 32'hffff_ffff, "read back");
        end

      $display("ring_access: reserved numbers and read-only registers");
      foreach (reserved[i]) begin
        ring_write(reserved[i], 32'hdead_beef);
        expect_register(reserved[i], 0, 32'hffff_ffff, "reserved number");
      end
      for (int r = 8; r <= 12; r++) begin
        bit [31:0] old_value;
        ring_read(r, old_value);
        ring_write(r, ~old_value);
        expect_register(r, old_value, r == REG_STATUS ? 32'hffff_ffed : 32'hffff_ffff, "write to a read-only register");
      end
      expect_register(REG_FREE_INDEX, patterns[2] & masks[4], 32'hffff_ffff, "FREE_INDEX after reserved writes");

      $display("ring_access: frames for other nodes and cut frames");
      for (int node = 0; node < 16; node++) begin
        if (node == NODE_ID)
          continue;
        for (int write = 0; write < 2; write++) begin
          bytes = {header(node, write), 8'(REG_CTRL), 8'(rand32()), 8'(rand32()), 8'(rand32()), 8'(rand32())};
          ring_frame(bytes, reply);
          if (!same_bytes(reply, bytes))
            fail($sformatf("a frame for node %0d came back changed", node));
        end
      end
      expect_register(REG_CTRL, patterns[2] & masks[0], 32'hffff_ffff, "CTRL after frames for other nodes");
      for (int length = 1; length <= 9; length++) begin
        if (length == 6)
          continue;
        bytes = {header(NODE_ID, 1), 8'(REG_PB_SIZE), 8'h77, 8'h66, 8'h05, 8'h00, 8'h11, 8'h22, 8'h33};
        while (bytes.size() > length)
          void'(bytes.pop_back());
        // The header goes out before the burst's length is known, so it may carry the acknowledge
        ring_frame(bytes, reply);
        if (reply.size() > 0 && reply[0] == (bytes[0] | 8'h40))
          reply[0] = bytes[0];
        if (!same_bytes(reply, bytes))
          fail($sformatf("a cut frame of %0d bytes came back changed", length));
        expect_register(REG_PB_SIZE, patterns[2] & masks[3], 32'hffff_ffff, "PB_SIZE after a cut frame");
      end

      $display("ring_access: status through a pass with strip codes off and a bad response");
      write_config(BASE_B, SIZE_LARGE, 0, 0, 1);
      commit();
      wait_cycles(200);
      read_status(value);
      if (!value[ST_ENABLED] || !value[ST_SLICES_READY] || value[ST_PASS_OPEN])
        fail($sformatf("STATUS after commit is %h", value));
      bresp_error_burst = bursts + 3;
      for (int i = 0; i < 20; i++)
        put(random_rectangle(1, 8, 1, 4));
      for (int i = 0; i < 20; i++)
        put(mixed_on(bin_of_slice(1, 9)));
      wait_words_sent();
      read_status(value);
      if (!value[ST_PASS_OPEN])
        fail($sformatf("STATUS in an open pass is %h, PASS_OPEN is clear", value));
      expect_register(REG_PASS_BASE, 0, 32'hffff_ffff, "PASS_BASE of the first pass");
      end_pass();
      wait_checks();
      read_status(value);
      if (value[ST_PASS_OPEN] || !value[ST_BRESP_ERROR] || value[ST_ISO_ERROR])
        fail($sformatf("STATUS after the pass is %h, expected BRESP_ERROR alone", value));
      expect_register(REG_PASS_BASE, expected_base, 32'hffff_ffff, "PASS_BASE of the second pass");

      // Disable the core between passes, then enable it with strip codes on again. The
      // specification leaves the next base after this open, so it is not predicted.
      write_config(BASE_B, SIZE_LARGE, 0, 1, 0);
      commit();
      read_status(value);
      if (value[ST_ENABLED])
        fail($sformatf("STATUS after a commit with ENABLE clear is %h", value));
      write_config(BASE_B, SIZE_LARGE, 0, 1, 1);
      commit();
      base_known = 0;

      // Keep the response error until rst_n
      for (int i = 0; i < 30; i++)
        put(mixed_on(bin_of_slice(6, 17)));
      end_pass();
      wait_checks();
      read_status(value);
      if (!value[ST_BRESP_ERROR])
        fail("BRESP_ERROR did not stay set");
      wait_axi_quiet(32);
      core_reset();
      #(period_ns * 0.45);
      rst_n_tx = 1;
      wait_cycles(100);
      read_status(value);
      if (value[ST_BRESP_ERROR] || value[ST_ENABLED])
        fail($sformatf("STATUS after rst_n is %h", value));
      commit();
      for (int i = 0; i < 10; i++)
        put(random_rectangle(1, 8, 1, 4));
      end_pass();
    endtask

    // Isolation while busy, at several phases of a burst
    task automatic run_iso_busy();
      bit [31:0] status;
      bit [31:0] value;
      int discarded_base;
      longint beats;
      boot(BASE_A, SIZE_LARGE, 1);
      for (int i = 0; i < 20; i++)
        put_throttled(random_rectangle(2, 10, 1, 6), 6);
      end_pass();
      wait_checks();

      for (int phase = 0; phase < 6; phase++) begin
        $display("iso_busy: isolation at burst phase %0d", phase);
        aw_ready_percent = phase >= 4 ? 60 : 100;
        w_ready_percent = phase >= 4 ? 70 : 100;
        for (int i = 0; i < 40; i++)
          put(random_rectangle(4, 20, 2, 10));
        wait (bursts > 0 && w_beats > 0);
        wait_cycles(200 + 37 * phase);
        ring_read(REG_PASS_BASE, value);
        discarded_base = int'(value[19:0]);

        // Raise the enable just after the chosen beat's edge or just before the next one
        beats = cycle;
        while (!(axi_wvalid && axi_wready && beat == phase % 4) && cycle < beats + 20000)
          @(posedge clk);
        if (cycle >= beats + 20000)
          fail("no W beat to raise the isolation at");
        discarding = 1;
        raise_iso(phase % 2 == 0 ? 0.05 : 0.95);
        offer = 0;
        wait_cycles(300);
        send_queue.delete();
        model.discard();
        unbounded[pulses_total + 1] = 1;
        ends_put = passes_checked;
        aw_ready_percent = 100;
        w_ready_percent = 100;
        wait_axi_quiet(40);
        check_slave_idle("after isolation");
        read_status(status);
        if (!status[ST_ISO_ERROR])
          fail($sformatf("STATUS after isolation while busy is %h, ISO_ERROR is clear", status));

        // Power up and start the next pass at the discarded pass's base
        power_up();
        write_count.delete();
        discarding = 0;
        offer = 1;
        expect_register(REG_PASS_BASE, discarded_base, 32'hfffff, "PASS_BASE after recovery");
        for (int i = 0; i < 20; i++)
          put_throttled(random_rectangle(2, 10, 1, 6), 6);
        end_pass();
        wait_checks();
        read_status(status);
        if (!status[ST_ISO_ERROR])
          fail("ISO_ERROR did not stay set");
      end

      // Only rst_n clears the error
      wait_axi_quiet(32);
      core_reset();
      #(period_ns * 0.45);
      rst_n_tx = 1;
      wait_cycles(100);
      read_status(status);
      if (status[ST_ISO_ERROR])
        fail("ISO_ERROR survived rst_n");
      commit();
      for (int i = 0; i < 10; i++)
        put_throttled(random_rectangle(2, 10, 1, 6), 6);
      end_pass();
    endtask

    // Seeded mix of everything
    task automatic run_random_mix();
      int g;
      int a;
      int b;
      int c;
      int slice;
      int choice;
      bit [31:0] status;
      boot(BASE_B, SIZE_LARGE, 1);
      free_as_read = chance(50);
      for (int pass_number = 0; pass_number < 6; pass_number++) begin
        $display("random_mix: pass %0d", pass_number);
        aw_ready_percent = urange(40, 100);
        w_ready_percent = urange(40, 100);
        b_latency_min = 1;
        b_latency_max = urange(1, 30);
        for (int step = 0; step < 60; step++) begin
          choice = urange(0, 9);
          if (chance(10))
            draw = draw + 1;
          case (choice)
            0: put_throttled(random_rectangle(8, 32, 4, 16), 6);
            1: put_throttled(random_rectangle(1, 4, 1, 3), 6);
            2, 3: begin
              // A B C A over bins of one slice
              slice = urange(0, 7);
              a = bin_of_slice(slice, urange(0, 63));
              b = bin_of_slice(slice, urange(0, 63));
              c = bin_of_slice(slice, urange(0, 63));
              repeat (urange(1, 4)) begin
                put_throttled(mixed_on(a), 8);
                put_throttled(mixed_on(b), 8);
                if (chance(60))
                  put_throttled(mixed_on(c), 8);
                put_throttled(mixed_on(a), 8);
              end
            end
            4: begin
              // Strips of continue and swap codes
              g = urange(0, BINS - 1);
              put_throttled(restart_on(g), 8);
              repeat (urange(2, 12))
                put_throttled(strip_ready(g) ? strip_on(g, chance(30), chance(30)) : restart_on(g), 8);
            end
            5: begin
              // Fill a FIFO, then restarts that hit its oldest entries and push them again
              g = urange(0, BINS - 1);
              put_throttled(restart_on(g), 8);
              put_throttled(restart_on(g), 8);
              put_throttled(single(g, fresh_vertex(), fresh_vertex(), model.fifo[g][REUSE_DEPTH - 1]), 8);
              if (strip_ready(g))
                put_throttled(strip_on(g, 1, 1), 8);
              if (strip_ready(g))
                put_throttled(strip_on(g, 0, 0), 8);
            end
            6: begin
              // Strip cut, empty rectangles and reserved bits
              g = urange(0, BINS - 1);
              if (strip_ready(g)) begin
                prim_t word;
                word = strip_on(g, 0, 0);
                word[91] = 1;
                put_throttled(word, 8);
              end
              put_throttled(make_prim(20'(rand32()), 20'(rand32()), 20'(rand32()), 9, 8, 0, 15, draw), 8);
              put_throttled(make_prim(20'(rand32()), 20'(rand32()), 20'(rand32()), 0, 31, 7, 6, draw), 8);
              put_throttled(mixed_on(g) | (prim_t'(urange(1, 15)) << 92), 8);
            end
            7: begin
              // Back to back on one bin
              g = urange(0, BINS - 1);
              repeat (urange(5, 30))
                put_throttled(mixed_on(g), 8);
            end
            8: begin
              // Two bins of one slice closing together
              int x;
              x = urange(0, 27);
              repeat (urange(3, 10))
                put_throttled(make_prim(20'(rand32()), 20'(rand32()), 20'(rand32()), x, x + 4, 3, 3, draw), 8);
            end
            default: put_throttled(random_rectangle(2, 12, 1, 8), 6);
          endcase
        end
        end_pass();

        // Power-cycle the slices between some passes
        if (chance(40) || pass_number == 2) begin
          wait_pass_done(pass_done_count + 1);
          wait_cycles(urange(1, 40));
          raise_iso(real'(urange(5, 95)) / 100.0);
          wait_cycles(urange(20, 150));
          power_up();
        end

        // Reset the ring and write its working registers again before any further commit
        if (chance(25) || pass_number == 1) begin
          wait_checks();
          ring_lock();
          #1.3;
          ring_rst_n_tx = 0;
          wait_ring_cycles(5);
          #1.9;
          ring_rst_n_tx = 1;
          wait_ring_cycles(4);
          ring_clear();
          ring_unlock();
          write_config(BASE_B, SIZE_LARGE, wr_free, wr_ctrl[1], 1);
        end

        // Switch strip codes while drained
        if (chance(40) || pass_number == 3) begin
          wait_checks();
          wait_words_sent();
          write_config(BASE_B, SIZE_LARGE, wr_free, !wr_ctrl[1], 1);
          commit();
        end
      end
      aw_ready_percent = 100;
      w_ready_percent = 100;
      read_status(status);
      if (status[ST_ISO_ERROR] || status[ST_BRESP_ERROR])
        fail($sformatf("STATUS after the mix is %h", status));
    endtask

    // Heads of the next pass that do not fit before the region's end, in two small regions. Each pass
    // ends at block 0, which reads N, then 0, then N again as next passes the region's end.
    task automatic run_alloc_skip();
      int sizes[2] = '{1034, 1024};
      int g;
      int named;
      longint pulses;
      longint deadline;
      bit [31:0] status;
      foreach (sizes[r]) begin
        if (r == 0) begin
          boot(BASE_A, sizes[r], 1);
        end else begin
          wait_axi_quiet(32);
          core_reset();
          #(period_ns * 0.45);
          rst_n_tx = 1;
          wait_cycles(100);
          write_config(BASE_B, sizes[r], 0, 1, 1);
          commit();
          deadline = cycle + 3000;
          while (!prim_ready && cycle < deadline)
            @(posedge clk);
          if (!prim_ready)
            fail($sformatf("prim_ready did not rise after the commit of the %0d-block region", sizes[r]));
          expect_register(REG_PASS_BASE, 0, 32'hfffff, "base of the first pass after rst_n");
        end

        $display("alloc_skip: region of %0d blocks, a lone marker", sizes[r]);
        end_pass();
        wait_checks();
        if (last_end != sizes[r])
          fail($sformatf("alloc_skip: LAST_PASS_END after the lone marker in the %0d-block region reads %0d, expected %0d",
                         sizes[r], last_end, sizes[r]));

        // Free the pass with the value read, as software does
        free_through(last_end, serial);
        $display("alloc_skip: FREE_INDEX %0d committed, then 281 restart codes of 66 bits on one bin", last_end);
        g = bin_of_slice(3 + r, urange(0, 63));
        for (int i = 0; i < 281; i++)
          put(restart_on(g));
        pulses = pass_done_count;
        end_pass();
        deadline = cycle + 12000;
        while (pass_done_count == pulses && cycle < deadline)
          @(posedge clk);
        if (pass_done_count == pulses) begin
          read_status(status);
          abandon_run($sformatf("alloc_skip: the pass after the lone marker in the %0d-block region did not end within 12000 cycles, %0d words wait and STATUS reads %h",
                                sizes[r], send_queue.size(), status));
        end
        wait_checks();
        if (last_base != 0)
          fail($sformatf("alloc_skip: the pass after the lone marker has base %0d, expected 0", last_base));
        $display("alloc_skip: that pass ended at base %0d with %0d blocks, LAST_PASS_END %0d", last_base, last_pass.total_blocks, last_end);

        // Free each pass as read, so that the next heads skip again and block 0 changes its name
        for (int k = 1; k < 3; k++) begin
          if (k > 1) begin
            free_through(last_end, serial);
            end_pass();
            wait_checks();
            $display("alloc_skip: a lone marker at base %0d, LAST_PASS_END %0d", last_base, last_end);
          end
          named = k % 2 == 0 ? sizes[r] : 0;
          if (last_end != named)
            fail($sformatf("alloc_skip: skip end %0d since rst_n in the %0d-block region reads %0d, expected %0d",
                           k + 1, sizes[r], last_end, named));
        end
      end
    endtask

    // Isolation while a pass waits only for its write responses
    task automatic run_iso_pass_end();
      prim_t words[6];
      int target_base;
      int stride;
      longint beats_wanted;
      longint pulses;
      longint deadline;
      bit [31:0] status;
      boot(BASE_A, SIZE_LARGE, 1);
      b_latency_min = 3;
      b_latency_max = 3;
      foreach (words[i])
        words[i] = restart_on(bin_of_slice(i, urange(0, 63)));

      $display("iso_pass_end: three passes of the same six words and a marker");
      for (int k = 0; k < 3; k++) begin
        foreach (words[i])
          put(words[i]);
        end_pass();
        wait_checks();
      end
      target_base = expected_base;
      stride = last_end - last_base;

      // Raise the enable once the pass's last W beat is out, before its responses are in
      pulses = pass_done_count;
      beats_wanted = w_beats;
      foreach (words[i])
        put(words[i]);
      put(make_end_of_pass());
      beats_wanted += 4 * model.finished[model.finished.size() - 1].total_blocks;
      deadline = cycle + 20000;
      while (w_beats < beats_wanted && cycle < deadline)
        @(posedge clk);
      if (w_beats < beats_wanted)
        abandon_run($sformatf("iso_pass_end: %0d of the pass's W beats did not go out", beats_wanted - w_beats));
      if (pass_done_count != pulses || outstanding == 0)
        fail("iso_pass_end: the pass had every response before its last W beat was seen, so the case is not reached");
      $display("iso_pass_end: pwr_iso_en rises with every W beat of the pass at base %0d out and %0d bursts waiting for a response",
               target_base, outstanding);
      raise_iso(0.3);
      wait_cycles(400);
      if (pass_done_count == pulses) begin
        read_status(status);
        abandon_run($sformatf("iso_pass_end: the pass at base %0d, whose lists were written when pwr_iso_en rose, got no prim_pass_done in 400 cycles, STATUS reads %h",
                              target_base, status));
      end
      power_up();
      wait_checks();
      if (last_base != target_base)
        fail($sformatf("iso_pass_end: the pass that ended under isolation has base %0d, expected %0d", last_base, target_base));
      read_status(status);
      if (status[ST_ISO_ERROR])
        fail($sformatf("iso_pass_end: STATUS after isolation at the pass's end is %h, ISO_ERROR is set", status));

      // The next pass keeps the heads reserved for it before the isolation
      $display("iso_pass_end: a lone marker after power-up, expected at base %0d", target_base + stride);
      expect_register(REG_PASS_BASE, target_base + stride, 32'hfffff, "PASS_BASE after power-up");
      end_pass();
      wait_checks();
      if (last_base != target_base + stride)
        fail($sformatf("iso_pass_end: the pass after power-up has base %0d, expected %0d", last_base, target_base + stride));
    endtask

    // Isolation with the next pass open while the pass before waits for its responses
    task automatic run_iso_next_pass();
      int next_base;
      longint beats_wanted;
      longint accepted;
      longint rise;
      longint pulses;
      longint deadline;
      bit [31:0] status;
      boot(BASE_A, SIZE_LARGE, 1);
      b_latency_min = 150;
      b_latency_max = 150;
      pulses = pass_done_count;

      $display("iso_next_pass: six words and a marker at base 0, each response 150 cycles after its burst");
      beats_wanted = w_beats;
      for (int i = 0; i < 6; i++)
        put(restart_on(bin_of_slice(i, urange(0, 63))));
      put(make_end_of_pass());
      beats_wanted += 4 * model.finished[model.finished.size() - 1].total_blocks;
      deadline = cycle + 20000;
      while (w_beats < beats_wanted && cycle < deadline)
        @(posedge clk);
      if (w_beats < beats_wanted)
        abandon_run($sformatf("iso_next_pass: %0d of the first pass's W beats did not go out", beats_wanted - w_beats));

      // The next pass's words go in only once its heads are reserved
      accepted = words_accepted;
      for (int i = 0; i < 3; i++)
        put(restart_on(bin_of_slice(i + 2, urange(0, 63))));
      while (words_accepted < accepted + 3 && cycle < deadline)
        @(posedge clk);
      if (words_accepted < accepted + 3)
        abandon_run("iso_next_pass: the next pass's three words were not accepted");
      if (pass_done_count != pulses || outstanding == 0)
        fail("iso_next_pass: the first pass had every response before the next pass's words went in, so the case is not reached");
      $display("iso_next_pass: three words of the next pass accepted, pwr_iso_en rises with %0d bursts of the first pass waiting for a response",
               outstanding);
      raise_iso(0.3);
      rise = cycle;
      while (pass_done_count == pulses && cycle < rise + 600)
        @(posedge clk);
      if (pass_done_count == pulses) begin
        read_status(status);
        abandon_run($sformatf("iso_next_pass: the pass at base 0, whose lists were written when pwr_iso_en rose, got no prim_pass_done in 600 cycles, STATUS reads %h",
                              status));
      end

      // Any later pulse would belong to the discarded pass
      discarding = 1;
      while (cycle < rise + 600)
        @(posedge clk);
      deadline = cycle + 5000;
      while (passes_checked < pulses + 1 && cycle < deadline)
        @(posedge clk);
      read_status(status);
      if (!status[ST_ISO_ERROR])
        fail($sformatf("iso_next_pass: STATUS with the next pass cut by isolation is %h, ISO_ERROR is clear", status));
      next_base = expected_base;
      model.discard();
      power_up();
      discarding = 0;

      $display("iso_next_pass: a lone marker after power-up, expected at the discarded pass's base %0d", next_base);
      expect_register(REG_PASS_BASE, next_base, 32'hfffff, "PASS_BASE after power-up");
      end_pass();
      wait_checks();
      if (last_base != next_base)
        fail($sformatf("iso_next_pass: the pass after power-up has base %0d, expected %0d", last_base, next_base));
      read_status(status);
      if (!status[ST_ISO_ERROR])
        fail("iso_next_pass: ISO_ERROR did not stay set");
    endtask

    // Value that a pass register held, and from when to when, for each pass since boot
    function automatic void register_history(int number, longint first, int passes, ref bit [31:0] values[$],
                                             ref longint starts[$], ref longint stops[$]);
      longint settle;
      settle = 16;
      values.delete();
      starts.delete();
      stops.delete();
      for (int k = 0; k <= passes; k++) begin
        case (number)
          REG_PASS_BASE: begin
            values.push_back(k < passes ? pass_base_of[first + k + 1] : expected_base);
            starts.push_back(k == 0 ? 0 : marker_cycle_of[first + k]);
            stops.push_back(k + 2 <= passes ? marker_cycle_of[first + k + 2] + settle : cycle);
          end
          REG_PASS_COUNT: begin
            values.push_back(k);
            starts.push_back(k == 0 ? 0 : pulse_cycle_of[first + k] - settle);
            stops.push_back(k < passes ? pulse_cycle_of[first + k + 1] + settle : cycle);
          end
          default: begin
            if (k == 0)
              values.push_back(0);
            else
              values.push_back(number == REG_LAST_PASS_BASE ? pass_base_of[first + k] : pass_end_of[first + k]);
            starts.push_back(k == 0 ? 0 : marker_cycle_of[first + k]);
            stops.push_back(k < passes ? pulse_cycle_of[first + k + 1] + settle : cycle);
          end
        endcase
      end
    endfunction

    // Pass registers read back to back while lone markers end one pass after another
    task automatic run_ring_whole_reads();
      int passes;
      int number;
      int stale;
      int bad;
      int torn;
      int at_pass_end;
      int shown;
      bit [31:0] value;
      bit [31:0] values[$];
      longint starts[$];
      longint stops[$];
      int read_number[$];
      bit [31:0] read_value[$];
      longint read_from[$];
      longint read_to[$];
      longint checked;
      longint first;
      longint deadline;
      longint first_cycle;
      bit [7:0] bytes[$];
      bit [7:0] reply[$];
      int settle;
      int sent;
      bit recent;
      bit good;
      string mix;
      boot(BASE_B, SIZE_LARGE, 1);
      first = serial;
      passes = 28;
      settle = int'(40.0 * 10.0 / period_ns);

      $display("ring_whole_reads: %0d lone markers, with registers 9 to 12 read back to back", passes);
      for (int k = 0; k < passes; k++)
        put(make_end_of_pass());
      number = REG_PASS_COUNT;
      deadline = cycle + 200000;
      while (passes_checked < first + passes && cycle < deadline) begin
        // Give a pass check the ring once that pass's registers have settled, then go on at another phase
        if (passes_checked < pass_done_count && cycle > pulse_cycle_of[passes_checked + 1] + settle) begin
          checked = passes_checked;
          while (passes_checked == checked)
            @(posedge clk);
          wait_ring_cycles(int'(checked % 7));
        end

        // Send six frames with one idle cycle between them. For 40 ring cycles after a pass end only
        // LAST_PASS_BASE and LAST_PASS_END are read, because they change then and a frame can only tear
        // while its register changes.
        ring_lock();
        sent = 0;
        while (sent < 6) begin
          recent = pass_done_count > first && cycle - pulse_cycle_of[pass_done_count] < settle;
          if (recent)
            number = number == REG_LAST_PASS_BASE ? REG_LAST_PASS_END : REG_LAST_PASS_BASE;
          else
            number = number >= REG_PASS_COUNT ? REG_PASS_BASE : number + 1;
          bytes = {header(NODE_ID, 0), 8'(number), 8'h5a, 8'ha5, 8'h3c, 8'hc3};
          read_number.push_back(number);
          read_from.push_back(cycle);
          ring_send(bytes, first_cycle, sent > 0);
          read_to.push_back(cycle);
          sent++;
        end

        // Take the six replies in order
        for (int k = read_number.size() - sent; k < read_number.size(); k++) begin
          ring_receive(reply, first_cycle);
          value = 0;
          if (reply.size() != 6 || reply[0] != (header(NODE_ID, 0) | 8'h40) || reply[1] != 8'(read_number[k]))
            fail($sformatf("ring read of register %0d in a train came back with %0d bytes", read_number[k], reply.size()));
          else
            value = {reply[5], reply[4], reply[3], reply[2]};
          read_value.push_back(value);
        end
        ring_frames += sent;
        ring_unlock();
      end
      wait_checks();

      // A read may return a value up to 16 ring cycles old
      stale = int'(16.0 * 10.0 / period_ns) + 2;
      bad = 0;
      torn = 0;
      at_pass_end = 0;
      shown = 0;
      foreach (read_number[i]) begin
        register_history(read_number[i], first, passes, values, starts, stops);
        good = 0;
        foreach (values[k])
          if (values[k] == read_value[i] && starts[k] <= read_to[i] && stops[k] + stale >= read_from[i])
            good = 1;
        for (int k = 1; k <= passes; k++)
          if (read_from[i] <= pulse_cycle_of[first + k] + stale && read_to[i] >= pulse_cycle_of[first + k]) begin
            at_pass_end++;
            break;
          end
        if (good)
          continue;
        bad++;
        mix = "";
        for (int k = 0; k < values.size() - 1 && mix == ""; k++) begin
          bit whole;
          whole = 1;
          for (int b = 0; b < 4; b++)
            if (read_value[i][8 * b +: 8] != values[k][8 * b +: 8] && read_value[i][8 * b +: 8] != values[k + 1][8 * b +: 8])
              whole = 0;
          if (whole)
            mix = $sformatf(", bytes of %h and %h", values[k], values[k + 1]);
        end
        if (mix != "")
          torn++;
        if (shown < 8) begin
          $display("ring_whole_reads: register %0d read %h in cycles %0d to %0d, a value it did not hold then%s",
                   read_number[i], read_value[i], read_from[i], read_to[i], mix);
          shown++;
        end
      end
      $display("ring_whole_reads: %0d reads over %0d pass ends, %0d of them in flight at a prim_pass_done", read_number.size(),
               passes, at_pass_end);
      if (bad > 0)
        fail($sformatf("ring_whole_reads: %0d of %0d reads of registers 9 to 12 returned a value that the register did not hold then, %0d of them torn between two values",
                       bad, read_number.size(), torn));
    endtask
  endclass

  bench_steps steps;

  // Check each pass as it ends
  initial begin
    forever begin
      wait (passes_checked < pass_done_count);
      steps.check_pass();
      passes_checked++;
    end
  end

  // Run the chosen test
  string run_steps[$];
  string only_step;

  initial begin
    rst_n_tx = 0;
    ring_rst_n_tx = 0;
    pwr_iso_en_tx = 0;
    scan_en_tx = 0;
    scan_in = 0;
    errors = 0;
    step_name = "";
    model = new();
    steps = new();
    draw = 12'h123;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h1000_0001);
    axi_rng_state = 64'hc2b2_ae3d_27d4_eb4f ^ (64'(seed) * 64'h0100_0003);
    vertex_counter = 20'(rand32());
    wait (period_ns > 0.0);
    $display("run %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    steps.check_model_by_hand();

    // Take the run's steps in order, or only the one that +step names
    case (test)
      "alloc_full": run_steps = '{"alloc_full", "alloc_skip"};
      "iso_busy": run_steps = '{"iso_busy", "iso_pass_end", "iso_next_pass"};
      "ring_access": run_steps = '{"ring_access", "ring_whole_reads"};
      default: run_steps = '{test};
    endcase
    if ($value$plusargs("step=%s", only_step)) begin
      for (int i = run_steps.size() - 1; i >= 0; i--)
        if (run_steps[i] != only_step)
          run_steps.delete(i);
      if (run_steps.size() == 0)
        fail($sformatf("run %s has no step %s", test, only_step));
    end

    foreach (run_steps[i]) begin
      step_name = run_steps[i];
      if (i > 0)
        steps.clear_bench();
      $display("run %s, step %s", test, step_name);
      run_step(step_name);
      steps.end_step();
    end
    steps.finish_run();
  end

  task automatic run_step(string name);
    case (name)
      "workload": steps.run_workload();
      "encode_rate": steps.run_encode_rate();
      "latency": steps.run_latency();
      "backpressure": steps.run_backpressure();
      "end_of_pass": steps.run_end_of_pass();
      "alloc_full": steps.run_alloc_full();
      "reset_core": steps.run_reset_core();
      "reset_ring": steps.run_reset_ring();
      "power_cycle": steps.run_power_cycle();
      "ring_access": steps.run_ring_access();
      "iso_busy": steps.run_iso_busy();
      "random_mix": steps.run_random_mix();
      "alloc_skip": steps.run_alloc_skip();
      "iso_pass_end": steps.run_iso_pass_end();
      "iso_next_pass": steps.run_iso_next_pass();
      "ring_whole_reads": steps.run_ring_whole_reads();
      default: fail($sformatf("unknown step %s", name));
    endcase
  endtask

endmodule
