// Testbench reference model and scoreboard state

  // Run state
  string run_name = "";
  bit trace = 1'b0;
  int now = 0;
  int error_count = 0;
  int checked_transfers = 0;
  int checked_results = 0;
  int checked_store_words = 0;
  bit finishing = 1'b0;

  // Quad records, indexed by the number carried in the context
  localparam int MAX_QUADS = 32768;
  localparam int QUEUED = 0;
  localparam int ACCEPTED = 1;
  localparam int TRANSFERRED = 2;
  localparam int ANSWERED = 3;
  localparam int DROPPED = 4;

  int next_quad = 0;
  int quad_state [MAX_QUADS];
  logic [7:0] quad_pos [MAX_QUADS];
  logic [15:0] quad_mask [MAX_QUADS];
  int quad_accept_edge [MAX_QUADS];
  int quad_ready_edge [MAX_QUADS];
  int quad_blockers [MAX_QUADS];
  bit quad_free [MAX_QUADS];
  int quad_transfer_edge [MAX_QUADS];
  int quad_result_edge [MAX_QUADS];
  int quad_tag [MAX_QUADS];
  int quad_delay [MAX_QUADS];
  int quad_result_at [MAX_QUADS];
  bit quad_result_mask_set [MAX_QUADS];
  logic [15:0] quad_result_mask [MAX_QUADS];
  int quad_ideal_edge [MAX_QUADS];
  bit quad_ideal_clean [MAX_QUADS];

  // Tile contents per sample, as the shader and the tile ports must see them
  logic [31:0] tile_color [TILE_PIXELS][16];
  bit tile_defined [TILE_PIXELS][16];

  // Tags on the shader side
  int tag_owner [64];
  int tag_result_edge [64];

  // Quads in acceptance order, per position and in flight
  int position_quads [TILE_PIXELS][$];
  int live_quads [$];

  // Register expectations, each counter between a lower and an upper bound
  int count_quads_min = 0;
  int count_quads_max = 0;
  int count_results_min = 0;
  int count_results_max = 0;
  int count_wait_min = 0;
  int count_wait_max = 0;
  int count_tiles_min = 0;
  int count_tiles_max = 0;
  logic [31:0] control_value = 32'h1;
  bit counting = 1'b1;
  logic [2:0] error_expected = '0;

  // Counting window, open from power-up
  localparam real WINDOW_OPEN = 1.0e30;
  real count_free_until = WINDOW_OPEN;
  bit core_reset_overlap = 1'b1;

  // Tile command in the block, at most one at a time
  bit tile_active = 1'b0;
  logic [2:0] tile_op = '0;
  logic [31:0] tile_clear_color = '0;
  int tile_accept_edge = -1000;
  int tile_first_word_edge = -1;
  int tile_finish_edge = -1000;
  int ld_count [4];
  int st_count [4];
  int loads_pushed = 0;
  int load_serving = 0;
  int load_salt = 0;

  // Hold and release accounting
  int held = 0;
  int held_max = 0;
  int released_next = 0;
  int last_result_edge = -1000;
  int last_event_edge = 0;
  int results_total = 0;

  // Ideal issue model, one transfer an edge with free quads first
  int ideal_free [$];
  int ideal_woken [$];

  // Latency figures
  int free_latency_max = 0;
  int free_latency_samples = 0;
  int free_latency_checked = 0;
  int reissue_checked = 0;
  int regw_ready_high_since = 0;

  // Core reset tracking
  bit core_up = 1'b0;
  int core_up_edge = 1000000;
  int core_release_edges = 0;
  int core_reset_edges = 0;
  int core_resets = 0;

  // Scenario replay state
  bit case_active = 1'b0;
  int case_base = -1;
  int case_contexts [logic [31:0]];
  logic [31:0] case_load_seeds [int];
  bit [3:0] case_st_ready = '1;

  initial begin
    for (int tag = 0; tag < 64; tag++) begin
      tag_owner[tag] = -1;
      tag_result_edge[tag] = -1000;
    end
    for (int pixel = 0; pixel < TILE_PIXELS; pixel++) begin
      for (int sample = 0; sample < 16; sample++) begin
        tile_color[pixel][sample] = '0;
        tile_defined[pixel][sample] = 1'b0;
      end
    end
    for (int port = 0; port < 4; port++) begin
      ld_count[port] = 0;
      st_count[port] = 0;
    end
  end

  // Report a failed check and stop after a few
  function automatic void fail(string message);
    error_count++;
    $display("ERROR edge %0d: %s", now, message);
    if (error_count >= 12 && !finishing) begin
      $display("sru_tb: stopping after %0d errors", error_count);
      $display("BENCH FAIL %0d errors in run %s", error_count, run_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[edge %0d] %s", now, message);
  endfunction

  // COUNT_ENABLE may still be on its way to the core
  function automatic bit count_free();
    return $realtime <= count_free_until;
  endfunction

  function automatic bit count_sure();
    return counting && !count_free();
  endfunction

  function automatic bit count_possible();
    return counting || count_free();
  endfunction

  // CONTROL takes effect in the core within 8 apb_pclk cycles plus 8 clk cycles
  function automatic void open_count_window();
    real close;
    close = $realtime + 8.0 * apb_period_ns + 8.0 * clk_period_ns;
    if (close > count_free_until) begin
      count_free_until = close;
    end
    if (rst_n !== 1'b1) begin
      core_reset_overlap = 1'b1;
    end
  endfunction

  function automatic void control_written(bit value);
    control_value = 32'(value);
    counting = value;
    open_count_window();
  endfunction

  // CONTROL returns to 1 as soon as the APB reset is asserted, and the window lasts until after its release
  always @(negedge apb_presetn) begin
    control_value = 32'h1;
    counting = 1'b1;
    count_free_until = WINDOW_OPEN;
    if (rst_n !== 1'b1) begin
      core_reset_overlap = 1'b1;
    end
  end

  always @(posedge apb_presetn) begin
    count_free_until = $realtime;
    open_count_window();
  end

  // A core reset opens a window at its release only if it overlapped an APB reset, a write or a window
  always @(negedge rst_n) begin
    core_reset_overlap = count_free();
  end

  always @(posedge rst_n) begin
    if (core_reset_overlap) begin
      open_count_window();
    end
    core_reset_overlap = 1'b0;
  end

  // Put check bits above and the quad number below, scrambled by them so that every context bit toggles
  function automatic logic [15:0] context_scramble(logic [15:0] check);
    logic [31:0] mixed;
    mixed = hash32({16'h5352, check});
    return mixed[15:0];
  endfunction

  function automatic logic [31:0] quad_context(int id);
    logic [31:0] check;
    check = hash32(32'(id) ^ 32'h5352_0000);
    return {check[15:0], 16'(id) ^ context_scramble(check[15:0])};
  endfunction

  function automatic int context_quad(logic [31:0] context_word);
    int id;
    if (case_contexts.exists(context_word)) begin
      return case_contexts[context_word];
    end
    id = int'(context_word[15:0] ^ context_scramble(context_word[31:16]));
    if (id >= next_quad || quad_context(id) != context_word) begin
      return -1;
    end
    return id;
  endfunction

  function automatic logic [63:0] quad_descriptor(int id);
    logic [63:0] desc;
    desc = '0;
    desc[2:0] = OP_QUAD;
    desc[7:4] = quad_pos[id][3:0];
    desc[11:8] = quad_pos[id][7:4];
    desc[27:12] = quad_mask[id];
    desc[63:32] = quad_context(id);
    return desc;
  endfunction

  function automatic int new_quad(logic [7:0] pos, logic [15:0] mask);
    int id;
    id = next_quad;
    if (id >= MAX_QUADS) begin
      fail("testbench quad table overflow");
      return 0;
    end
    next_quad++;
    quad_state[id] = QUEUED;
    quad_pos[id] = pos;
    quad_mask[id] = mask;
    quad_accept_edge[id] = -1;
    quad_ready_edge[id] = -1;
    quad_blockers[id] = 0;
    quad_free[id] = 1'b0;
    quad_transfer_edge[id] = -1;
    quad_result_edge[id] = -1;
    quad_tag[id] = -1;
    quad_delay[id] = 0;
    quad_result_at[id] = -1;
    quad_result_mask_set[id] = 1'b0;
    quad_result_mask[id] = '0;
    quad_ideal_edge[id] = -1;
    quad_ideal_clean[id] = 1'b0;
    return id;
  endfunction

  function automatic int popcount16(logic [15:0] mask);
    int count;
    count = 0;
    for (int sample = 0; sample < 16; sample++) begin
      count += int'(mask[sample]);
    end
    return count;
  endfunction

  function automatic void remove_live(int id);
    for (int index = 0; index < live_quads.size(); index++) begin
      if (live_quads[index] == id) begin
        live_quads.delete(index);
        return;
      end
    end
  endfunction

  // Drop entries that can no longer hold back a quad accepted at this edge
  function automatic void prune_position(int pos, int edge_now);
    int kept [$];
    foreach (position_quads[pos][index]) begin
      int other;
      other = position_quads[pos][index];
      if (quad_state[other] == DROPPED) begin
        continue;
      end
      if (quad_state[other] == ANSWERED && quad_result_edge[other] < edge_now) begin
        continue;
      end
      kept.push_back(other);
    end
    position_quads[pos] = kept;
  endfunction

  // Acceptance of a quad
  function automatic void model_accept_quad(int id, int edge_now);
    int pos;
    int blockers;
    bit waits;
    pos = int'(quad_pos[id]);
    prune_position(pos, edge_now);
    blockers = 0;
    waits = 1'b0;
    foreach (position_quads[pos][index]) begin
      int other;
      other = position_quads[pos][index];
      if ((quad_mask[other] & quad_mask[id]) == '0) begin
        continue;
      end
      if (quad_state[other] == ACCEPTED || quad_state[other] == TRANSFERRED) begin
        blockers++;
        waits = 1'b1;
      end else if (quad_state[other] == ANSWERED) begin
        // A result taken at this very edge still counts against being free
        waits = 1'b1;
      end
    end
    position_quads[pos].push_back(id);
    live_quads.push_back(id);
    quad_state[id] = ACCEPTED;
    quad_accept_edge[id] = edge_now;
    quad_blockers[id] = blockers;
    quad_free[id] = !waits;
    if (blockers == 0) begin
      quad_ready_edge[id] = edge_now;
      if (!waits) begin
        ideal_free.push_back(id);
      end else begin
        ideal_woken.push_back(id);
      end
    end
    if (count_sure()) begin
      count_quads_min++;
      if (blockers > 0) begin
        count_wait_min++;
      end
    end
    if (count_possible()) begin
      count_quads_max++;
      if (waits) begin
        count_wait_max++;
      end
    end
    held++;
    if (held > held_max) begin
      held_max = held;
    end
    if (held > TABLE_DEPTH) begin
      fail($sformatf("%0d quads held between acceptance and release, more than QUAD_TABLE_DEPTH %0d", held, TABLE_DEPTH));
    end
    if (trace) begin
      note($sformatf("accept quad %0d pos %02x mask %04x %s blockers %0d held %0d", id, quad_pos[id], quad_mask[id],
                     waits ? "waits" : "free", blockers, held));
    end
  endfunction

  // Result with any tag
  function automatic void model_result(logic [5:0] tag, logic [15:0] mask, logic [511:0] data, int edge_now);
    int id;
    int pos;
    int lane;
    logic [15:0] issued;
    id = tag_owner[tag];
    if (id < 0) begin
      error_expected[FLAG_BAD_TAG] = 1'b1;
      if (trace) begin
        note($sformatf("result with bad tag %0d", tag));
      end
      return;
    end
    checked_results++;
    pos = int'(quad_pos[id]);
    issued = quad_mask[id];
    if ((mask & ~issued) != '0) begin
      error_expected[FLAG_MASK_OUTSIDE] = 1'b1;
    end

    // Write lane j to the j-th issued sample
    lane = 0;
    for (int sample = 0; sample < 16; sample++) begin
      if (issued[sample]) begin
        if (mask[sample]) begin
          tile_color[pos][sample] = data[32*lane +: 32];
          tile_defined[pos][sample] = 1'b1;
        end
        lane++;
      end
    end

    quad_state[id] = ANSWERED;
    quad_result_edge[id] = edge_now;
    tag_owner[tag] = -1;
    tag_result_edge[tag] = edge_now;
    remove_live(id);
    released_next++;
    last_result_edge = edge_now;
    results_total++;
    if (count_sure()) begin
      count_results_min++;
    end
    if (count_possible()) begin
      count_results_max++;
    end
    if (trace) begin
      note($sformatf("result quad %0d tag %0d mask %04x", id, tag, mask));
    end

    // Wake quads that waited for this one
    foreach (position_quads[pos][index]) begin
      int other;
      other = position_quads[pos][index];
      if (other == id || quad_state[other] != ACCEPTED || quad_blockers[other] == 0) begin
        continue;
      end
      if (quad_accept_edge[other] < quad_accept_edge[id] || (quad_mask[other] & issued) == '0) begin
        continue;
      end
      quad_blockers[other]--;
      if (quad_blockers[other] == 0) begin
        quad_ready_edge[other] = edge_now;
        ideal_woken.push_back(other);
      end
    end
  endfunction

  // Tile commands
  function automatic void model_clear(logic [31:0] color);
    for (int pixel = 0; pixel < TILE_PIXELS; pixel++) begin
      for (int sample = 0; sample < 16; sample++) begin
        tile_color[pixel][sample] = color;
        tile_defined[pixel][sample] = 1'b1;
      end
    end
  endfunction

  function automatic void model_forget_tile();
    for (int pixel = 0; pixel < TILE_PIXELS; pixel++) begin
      for (int sample = 0; sample < 16; sample++) begin
        tile_defined[pixel][sample] = 1'b0;
      end
    end
  endfunction

  function automatic logic [127:0] load_word(int number, int port, int index);
    logic [127:0] word;

    // Scenario loads count up from their seed
    if (case_load_seeds.exists(number)) begin
      for (int sample = 0; sample < 4; sample++) begin
        word[32*sample +: 32] = case_load_seeds[number] + 32'(port) * 32'h1000 + 32'(index) * 4 + 32'(sample);
      end
      return word;
    end
    for (int sample = 0; sample < 4; sample++) begin
      word[32*sample +: 32] = hash32(32'(load_salt) + 32'(number) * 32'h0001_0000 + 32'(port) * 32'h0400 + 32'(index) * 4 + 32'(sample));
    end
    return word;
  endfunction

  // Forget every quad in flight at a core reset, as the block and the shader do
  function automatic void model_core_reset();
    for (int id = 0; id < next_quad; id++) begin
      if (quad_state[id] != ANSWERED && quad_state[id] != DROPPED) begin
        quad_state[id] = DROPPED;
      end
    end
    for (int tag = 0; tag < 64; tag++) begin
      tag_owner[tag] = -1;
      tag_result_edge[tag] = -1000;
    end
    for (int pos = 0; pos < TILE_PIXELS; pos++) begin
      position_quads[pos].delete();
    end
    live_quads.delete();
    ideal_free.delete();
    ideal_woken.delete();
    held = 0;
    released_next = 0;
    tile_active = 1'b0;
    tile_finish_edge = -1000;
    for (int port = 0; port < 4; port++) begin
      ld_count[port] = 0;
      st_count[port] = 0;
    end
    load_serving = loads_pushed;
    count_quads_min = 0;
    count_quads_max = 0;
    count_results_min = 0;
    count_results_max = 0;
    count_wait_min = 0;
    count_wait_max = 0;
    count_tiles_min = 0;
    count_tiles_max = 0;
    error_expected = '0;
    model_forget_tile();
  endfunction
