// Parameter-buffer writer reference model

package pbw_model_pkg;

  localparam int BINS = 512;
  localparam int REUSE_DEPTH = 6;
  localparam int CODE_BITS = 480;
  localparam int CLOSE_LIMIT = 477;

  localparam int OP_CONTINUE = 0;
  localparam int OP_SWAP = 1;
  localparam int OP_RESTART = 2;
  localparam int OP_LINK = 3;

  typedef bit [479:0] code_area_t;
  typedef bit [95:0] prim_t;

  // Build primitive words
  function automatic prim_t make_prim(bit [19:0] v0, bit [19:0] v1, bit [19:0] v2,
                                      int x0, int x1, int y0, int y1,
                                      bit [11:0] draw, bit cut = 0);
    prim_t word;
    word = '0;
    word[19:0] = v0;
    word[39:20] = v1;
    word[59:40] = v2;
    word[64:60] = 5'(x0);
    word[69:65] = 5'(x1);
    word[73:70] = 4'(y0);
    word[77:74] = 4'(y1);
    word[89:78] = draw;
    word[91] = cut;
    return word;
  endfunction

  function automatic prim_t make_end_of_pass();
    prim_t word;
    word = '0;
    word[90] = 1'b1;
    return word;
  endfunction

  // Map bins to slices
  function automatic int bin_of(int x, int y);
    return 32 * y + x;
  endfunction

  function automatic int slice_of(int bin);
    return (bin % 4) + 4 * ((bin / 32) % 2);
  endfunction

  function automatic int local_of(int bin);
    return ((bin % 32) / 4) + 8 * ((bin / 32) / 2);
  endfunction

  function automatic int bin_of_slice(int slice, int local_index);
    int x;
    int y;
    x = 4 * (local_index % 8) + (slice % 4);
    y = 2 * (local_index / 8) + (slice / 4);
    return bin_of(x, y);
  endfunction

  // One decoded pair, as a list reader sees it
  typedef struct {
    bit [19:0] v0;
    bit [19:0] v1;
    bit [19:0] v2;
    bit [11:0] draw;
  } triangle_t;

  // Lists of one pass
  class pbw_pass;
    code_area_t blocks[BINS][$];
    triangle_t pairs[BINS][$];
    int total_blocks;
    int total_pairs;
    bit strip_en;

    function new();
      total_blocks = 0;
      total_pairs = 0;
    endfunction
  endclass

  class pbw_model;
    bit strip_en;

    bit [19:0] fifo[BINS][REUSE_DEPTH];
    int fill[BINS];
    bit winding[BINS];
    bit [11:0] last_draw[BINS];
    code_area_t open_block[BINS];
    int offset[BINS];

    pbw_pass current;
    pbw_pass finished[$];

    int codes_by_op[4];

    function new();
      strip_en = 1;
      foreach (codes_by_op[op])
        codes_by_op[op] = 0;
      clear_bins();
      current = new();
      current.strip_en = strip_en;
    endfunction

    // Empty every bin
    function void clear_bins();
      for (int g = 0; g < BINS; g++) begin
        for (int e = 0; e < REUSE_DEPTH; e++)
          fifo[g][e] = '0;
        fill[g] = 0;
        winding[g] = 0;
        last_draw[g] = '0;
        open_block[g] = '0;
        offset[g] = 0;
      end
    endfunction

    // Drop the open pass and every pass not yet checked
    function void discard();
      clear_bins();
      finished.delete();
      current = new();
      current.strip_en = strip_en;
    endfunction

    function void set_strip_en(bit value);
      strip_en = value;
      current.strip_en = value;
    endfunction

    // Encode one reference against the FIFO as it stood before the code
    function automatic void encode_reference(int g, bit [19:0] v, ref bit [127:0] code, ref int length);
      int hit;
      hit = -1;
      for (int e = fill[g] - 1; e >= 0; e--)
        if (fifo[g][e] == v)
          hit = e;
      if (hit >= 0) begin
        code |= (128'(1) | (128'(hit) << 1)) << length;
        length += 4;
      end else begin
        code |= (128'(v) << 1) << length;
        length += 21;
      end
    endfunction

    // Choose the code of one pair without changing the state
    function automatic int choose(int g, prim_t word, ref bit [127:0] code, ref int length);
      bit [19:0] v0;
      bit [19:0] v1;
      bit [19:0] v2;
      bit [11:0] draw;
      bit [19:0] e0;
      bit [19:0] e1;
      bit strip_ok;
      int op;

      v0 = word[19:0];
      v1 = word[39:20];
      v2 = word[59:40];
      draw = word[89:78];
      strip_ok = fill[g] >= 2 && draw == last_draw[g] && !word[91] && strip_en;
      e0 = winding[g] ? fifo[g][0] : fifo[g][1];
      e1 = winding[g] ? fifo[g][1] : fifo[g][0];

      if (strip_ok && v0 == e0 && v1 == e1)
        op = OP_CONTINUE;
      else if (strip_ok && v0 == e1 && v1 == e0)
        op = OP_SWAP;
      else
        op = OP_RESTART;

      code = 128'(op);
      length = 2;
      if (op == OP_RESTART) begin
        if (fill[g] == 0 || draw != last_draw[g]) begin
          code |= 128'(1) << 2;
          code |= 128'(draw) << 3;
          length = 15;
        end else begin
          length = 3;
        end
        encode_reference(g, v0, code, length);
        encode_reference(g, v1, code, length);
        encode_reference(g, v2, code, length);
      end else begin
        encode_reference(g, v2, code, length);
      end
      return op;
    endfunction

    function automatic void push(int g, bit [19:0] v);
      for (int e = REUSE_DEPTH - 1; e > 0; e--)
        fifo[g][e] = fifo[g][e - 1];
      fifo[g][0] = v;
      if (fill[g] < REUSE_DEPTH)
        fill[g]++;
    endfunction

    // Close the open block with a link and open the next one
    function automatic void close_block(int g, bit end_of_list);
      bit [127:0] link;
      link = 128'(OP_LINK) | (128'(end_of_list) << 2);
      open_block[g] |= CODE_BITS'(link) << offset[g];
      current.blocks[g].push_back(open_block[g]);
      current.total_blocks++;
      codes_by_op[OP_LINK]++;
      open_block[g] = '0;
      offset[g] = 0;
    endfunction

    function automatic void append(int g, bit [127:0] code, int length);
      if (offset[g] + length > CLOSE_LIMIT)
        close_block(g, 1'b0);
      open_block[g] |= CODE_BITS'(code) << offset[g];
      offset[g] += length;
    endfunction

    // Encode one primitive-bin pair and update the bin
    function automatic int encode_pair(int g, prim_t word);
      bit [127:0] code;
      int length;
      int op;
      triangle_t pair;

      op = choose(g, word, code, length);
      append(g, code, length);
      codes_by_op[op]++;

      if (op == OP_CONTINUE) begin
        push(g, word[59:40]);
        winding[g] = !winding[g];
      end else if (op == OP_SWAP) begin
        push(g, word[59:40]);
      end else begin
        push(g, word[19:0]);
        push(g, word[39:20]);
        push(g, word[59:40]);
        winding[g] = 1'b1;
        last_draw[g] = word[89:78];
      end

      pair.v0 = word[19:0];
      pair.v1 = word[39:20];
      pair.v2 = word[59:40];
      pair.draw = word[89:78];
      current.pairs[g].push_back(pair);
      current.total_pairs++;
      return op;
    endfunction

    // End every list of the pass
    function automatic void end_pass();
      for (int g = 0; g < BINS; g++)
        close_block(g, 1'b1);
      finished.push_back(current);
      clear_bins();
      current = new();
      current.strip_en = strip_en;
    endfunction

    // Take one word from the primitive port
    function automatic void accept(prim_t word);
      int x0;
      int x1;
      int y0;
      int y1;
      if (word[90]) begin
        end_pass();
        return;
      end
      x0 = word[64:60];
      x1 = word[69:65];
      y0 = word[73:70];
      y1 = word[77:74];
      for (int y = y0; y <= y1; y++)
        for (int x = x0; x <= x1; x++)
          void'(encode_pair(bin_of(x, y), word));
    endfunction

    // Length of the code that a single-bin word would append, without encoding it
    function automatic int code_length(int g, prim_t word);
      bit [127:0] code;
      int length;
      void'(choose(g, word, code, length));
      return length;
    endfunction

    function automatic int code_op(int g, prim_t word);
      bit [127:0] code;
      int length;
      return choose(g, word, code, length);
    endfunction

    // Expected edge of the next strip code, e0 in the upper half
    function automatic bit [39:0] strip_edge(int g);
      if (winding[g])
        return {fifo[g][0], fifo[g][1]};
      return {fifo[g][1], fifo[g][0]};
    endfunction

    function automatic int words_held(int g);
      return offset[g] / 64;
    endfunction
  endclass

  // List reader, built from the code format alone
  class pbw_reader;
    bit [19:0] fifo[REUSE_DEPTH];
    int fill;
    bit winding;
    bit [11:0] last_draw;
    string error;

    function automatic bit [127:0] field(code_area_t area, int position, int width);
      bit [127:0] value;
      value = '0;
      for (int i = 0; i < width; i++)
        value[i] = area[position + i];
      return value;
    endfunction

    function automatic void push(bit [19:0] v);
      for (int e = REUSE_DEPTH - 1; e > 0; e--)
        fifo[e] = fifo[e - 1];
      fifo[0] = v;
      if (fill < REUSE_DEPTH)
        fill++;
    endfunction

    function automatic bit read_reference(code_area_t area, ref int position, output bit [19:0] v);
      int index;
      if (position + 4 > CODE_BITS)
        return 0;
      if (area[position]) begin
        index = int'(field(area, position + 1, 3));
        position += 4;
        if (index >= fill) begin
          error = $sformatf("hit on FIFO entry %0d with fill %0d", index, fill);
          return 0;
        end
        v = fifo[index];
        return 1;
      end
      if (position + 21 > CODE_BITS)
        return 0;
      v = 20'(field(area, position + 1, 20));
      position += 21;
      return 1;
    endfunction

    // Decode a list into its pairs, or return 0 with the first fault in error
    function automatic bit decode(code_area_t blocks[$], ref triangle_t pairs[$], input bit whole = 1);
      int position;
      int start;
      int op;
      bit [19:0] v0;
      bit [19:0] v1;
      bit [19:0] v2;
      bit [19:0] e0;
      bit [19:0] e1;
      bit [11:0] draw;
      triangle_t pair;
      bit ended;
      int link_offset;

      fill = 0;
      winding = 0;
      last_draw = '0;
      error = "";
      pairs.delete();
      ended = 0;
      link_offset = 0;

      foreach (blocks[b]) begin
        if (ended) begin
          error = $sformatf("block %0d follows the end of the list", b);
          return 0;
        end
        position = 0;
        forever begin
          start = position;
          if (position + 3 > CODE_BITS) begin
            error = $sformatf("block %0d has no link code", b);
            return 0;
          end
          op = int'(field(blocks[b], position, 2));
          position += 2;
          if (op == OP_LINK) begin
            if (b > 0 && start == 0) begin
              error = $sformatf("block %0d holds no code before its link", b);
              return 0;
            end
            ended = blocks[b][position];
            position += 1;
            link_offset = start;
            if ((blocks[b] >> position) != 0) begin
              error = $sformatf("block %0d has bits set after its link code at %0d", b, start);
              return 0;
            end
            if (!ended && b == blocks.size() - 1 && whole) begin
              error = $sformatf("block %0d ends with a continuing link", b);
              return 0;
            end
            break;
          end
          if (op == OP_RESTART) begin
            if (blocks[b][position]) begin
              draw = 12'(field(blocks[b], position + 1, 12));
              position += 13;
            end else begin
              if (fill == 0) begin
                error = $sformatf("block %0d: restart at %0d without a draw ID on an empty list", b, start);
                return 0;
              end
              draw = last_draw;
              position += 1;
            end
            if (!read_reference(blocks[b], position, v0) || !read_reference(blocks[b], position, v1) ||
                !read_reference(blocks[b], position, v2)) begin
              if (error == "")
                error = $sformatf("block %0d: restart at %0d runs past the code area", b, start);
              return 0;
            end
            push(v0);
            push(v1);
            push(v2);
            winding = 1;
            last_draw = draw;
          end else begin
            if (fill < 2) begin
              error = $sformatf("block %0d: strip code at %0d with fill %0d", b, start, fill);
              return 0;
            end
            e0 = winding ? fifo[0] : fifo[1];
            e1 = winding ? fifo[1] : fifo[0];
            if (!read_reference(blocks[b], position, v2)) begin
              if (error == "")
                error = $sformatf("block %0d: strip code at %0d runs past the code area", b, start);
              return 0;
            end
            if (op == OP_CONTINUE) begin
              v0 = e0;
              v1 = e1;
              winding = !winding;
            end else begin
              v0 = e1;
              v1 = e0;
            end
            push(v2);
            draw = last_draw;
          end
          if (position > CLOSE_LIMIT) begin
            error = $sformatf("block %0d: code at %0d ends at %0d, past the close limit", b, start, position);
            return 0;
          end

          // A code that opens a block must not have fitted in the block before
          if (b > 0 && start == 0 && link_offset + position <= CLOSE_LIMIT) begin
            error = $sformatf("block %0d: its first code of %0d bits fitted before the link at %0d", b, position, link_offset);
            return 0;
          end
          pair.v0 = v0;
          pair.v1 = v1;
          pair.v2 = v2;
          pair.draw = draw;
          pairs.push_back(pair);
        end
      end
      if (!ended && whole) begin
        error = "the list has no end";
        return 0;
      end
      return 1;
    endfunction
  endclass

  // Check a pass's lists by decoding them again
  function automatic string self_check(pbw_pass pass);
    pbw_reader reader;
    triangle_t pairs[$];
    reader = new();
    for (int g = 0; g < BINS; g++) begin
      if (!reader.decode(pass.blocks[g], pairs))
        return $sformatf("model list of bin %0d does not decode: %s", g, reader.error);
      if (pairs.size() != pass.pairs[g].size())
        return $sformatf("model list of bin %0d decodes to %0d pairs, %0d were sent", g, pairs.size(), pass.pairs[g].size());
      foreach (pairs[i])
        if (pairs[i] != pass.pairs[g][i])
          return $sformatf("model list of bin %0d decodes pair %0d wrongly", g, i);
    end
    return "";
  endfunction

endpackage
