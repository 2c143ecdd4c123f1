// Power-cycle stimulus and expected lists

module power_cycle_stimulus;
  import pbw_model_pkg::*;

  pbw_model model;
  prim_t words[$];
  int words_before_power_down;
  longint unsigned random_state;
  bit [19:0] vertex_counter;
  bit [11:0] draw;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic bit [19:0] fresh_vertex();
    vertex_counter = vertex_counter + 20'd7919;
    return vertex_counter;
  endfunction

  function automatic prim_t single(int g, bit [19:0] v0, bit [19:0] v1, bit [19:0] v2);
    return make_prim(v0, v1, v2, g % 32, g % 32, g / 32, g / 32, draw);
  endfunction

  function automatic bit strip_ready(int g);
    return model.fill[g] >= 2 && model.last_draw[g] == draw && model.strip_en;
  endfunction

  function automatic bit [19:0] held_vertex(int g);
    return model.fifo[g][urange(0, model.fill[g] - 1)];
  endfunction

  // Choose a continue, swap, restart with hits or plain restart on one bin
  function automatic prim_t mixed_on(int g);
    bit [39:0] edge_pair;
    int kind;
    kind = urange(0, 9);
    if (strip_ready(g) && kind < 4) begin
      edge_pair = model.strip_edge(g);
      if (kind == 3)
        return single(g, edge_pair[19:0], edge_pair[39:20], chance(40) ? held_vertex(g) : fresh_vertex());
      return single(g, edge_pair[39:20], edge_pair[19:0], chance(40) ? held_vertex(g) : fresh_vertex());
    end
    if (model.fill[g] > 0 && kind < 7)
      return single(g, chance(50) ? held_vertex(g) : fresh_vertex(),
                    chance(30) ? held_vertex(g) : fresh_vertex(),
                    chance(50) ? held_vertex(g) : fresh_vertex());
    return single(g, fresh_vertex(), fresh_vertex(), fresh_vertex());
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

  function automatic void put(prim_t word);
    model.accept(word);
    words.push_back(word);
  endfunction

  // Put rectangles, then single-bin codes on a few bins of every slice, then the end-of-pass marker
  function automatic void make_pass(int rectangles, int min_width, int min_height, int singles, int bins_per_slice);
    for (int i = 0; i < rectangles; i++) begin
      if (chance(10))
        draw = draw + 1;
      put(random_rectangle(min_width, 32, min_height, 16));
    end
    for (int i = 0; i < singles; i++)
      put(mixed_on(bin_of_slice(i % 8, urange(0, bins_per_slice - 1))));
    put(make_end_of_pass() | (prim_t'(rand32()) & ~(prim_t'(1) << 90)));
  endfunction

  initial begin
    string folder;
    int seed;
    int handle;
    int blocks;
    int passes;
    pbw_pass pass;

    if (!$value$plusargs("out=%s", folder)) begin
      $display("power_cycle_stimulus: FAIL +out is missing");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h1000_0001);
    vertex_counter = 20'(rand32());
    draw = 12'h3a5;
    model = new();
    model.set_strip_en(1);

    // Draw a little traffic before the slices are switched off, then the workload after power-up
    make_pass(4, 1, 1, 48, 4);
    words_before_power_down = words.size();
    make_pass(12, 6, 3, 64, 2);
    make_pass(4, 1, 1, 240, 3);

    handle = $fopen({folder, "/stimulus.hex"}, "w");
    foreach (words[i])
      $fdisplay(handle, "%024h", words[i]);
    $fclose(handle);

    // Write the expected code area of every block, bin by bin, pass by pass
    passes = model.finished.size();
    blocks = 0;
    handle = $fopen({folder, "/expected_blocks.hex"}, "w");
    foreach (model.finished[p]) begin
      pass = model.finished[p];
      for (int g = 0; g < BINS; g++)
        foreach (pass.blocks[g][j]) begin
          $fdisplay(handle, "%0120h", pass.blocks[g][j]);
          blocks++;
        end
    end
    $fclose(handle);
    handle = $fopen({folder, "/expected_counts.hex"}, "w");
    foreach (model.finished[p]) begin
      pass = model.finished[p];
      for (int g = 0; g < BINS; g++)
        $fdisplay(handle, "%04h", pass.blocks[g].size());
    end
    $fclose(handle);

    handle = $fopen({folder, "/sizes.hex"}, "w");
    $fdisplay(handle, "%08h", words.size());
    $fdisplay(handle, "%08h", words_before_power_down);
    $fdisplay(handle, "%08h", passes);
    $fdisplay(handle, "%08h", blocks);
    $fclose(handle);

    $display("power_cycle_stimulus: %0d words (%0d before power-down), %0d passes, %0d blocks, codes %0d continue %0d swap %0d restart %0d link",
             words.size(), words_before_power_down, passes, blocks,
             model.codes_by_op[0], model.codes_by_op[1], model.codes_by_op[2], model.codes_by_op[3]);
    $finish;
  end

endmodule
