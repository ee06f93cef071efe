// Testbench sequences common to the runs

  // Loops that call into the scoreboard carry unroll_disable. Verilator would otherwise inline
  // every call of every pass, and the bench would take many minutes to compile.

  int walk_position = 0;
  int clear_number = 0;
  logic [31:0] last_clear_color = '0;

  // Wait on falling edges, clear of the sampling edge
  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit bench_idle();
    return intake_queue.size() == 0 && !intake_offering && live_quads.size() == 0 && shader_pending.size() == 0 &&
           shader_injected.size() == 0 && !res_offering && !tile_active && load_serving >= loads_pushed;
  endfunction

  function automatic void dump_state();
    $display("sru_tb: state at edge %0d: %0d queued descriptors, %0d quads in flight, %0d results pending, tile command %s",
             now, intake_queue.size(), live_quads.size(), shader_pending.size(), tile_active ? "active" : "idle");
    /* verilator unroll_disable */
    foreach (live_quads[index]) begin
      int id;
      id = live_quads[index];
      if (index >= 16) begin
        break;
      end
      $display("  quad %0d pos %02x mask %04x state %0d accepted %0d ready %0d transferred %0d blockers %0d", id, quad_pos[id],
               quad_mask[id], quad_state[id], quad_accept_edge[id], quad_ready_edge[id], quad_transfer_edge[id], quad_blockers[id]);
    end
    if (tile_active) begin
      $display("  tile op %0d accepted %0d, load words %0d %0d %0d %0d, store words %0d %0d %0d %0d", tile_op, tile_accept_edge,
               ld_count[0], ld_count[1], ld_count[2], ld_count[3], st_count[0], st_count[1], st_count[2], st_count[3]);
    end
  endfunction

  // Wait until every descriptor is through and answered
  task automatic wait_idle(int extra = 20);
    while (!bench_idle()) begin
      @(negedge clk);
    end
    wait_edges(extra);
  endtask

  // Descriptors into the intake queue
  function automatic int push_quad(logic [7:0] pos, logic [15:0] mask, int gap = 0);
    intake_item_t item;
    logic [31:0] noise;
    int id;
    id = new_quad(pos, mask);
    noise = urand(RNG_TRAFFIC);
    item.desc = quad_descriptor(id);
    item.desc[3] = noise[0];
    item.desc[31:28] = noise[7:4];
    item.gap = gap;
    item.kind = KIND_QUAD;
    item.id = id;
    item.step = -1;
    intake_queue.push_back(item);
    return id;
  endfunction

  function automatic void push_tile(logic [2:0] op, logic [31:0] color, int gap = 0);
    intake_item_t item;
    item.desc = {color, urand(RNG_TRAFFIC)};
    item.desc[2:0] = op;
    item.gap = gap;
    item.kind = KIND_TILE;
    item.id = -1;
    item.step = -1;
    intake_queue.push_back(item);
    if (op == OP_LOAD) begin
      loads_pushed++;
    end
  endfunction

  function automatic void push_unknown(logic [2:0] op, int gap = 0);
    intake_item_t item;
    item.desc = {urand(RNG_TRAFFIC), urand(RNG_TRAFFIC)};
    item.desc[2:0] = op;
    item.gap = gap;
    item.kind = KIND_UNKNOWN;
    item.id = -1;
    item.step = -1;
    intake_queue.push_back(item);
  endfunction

  // Every other clear color is the complement of the one before, so that each bit is seen both ways
  function automatic logic [31:0] next_clear_color();
    clear_number++;
    last_clear_color = clear_number % 2 == 1 ? urand(RNG_TRAFFIC) : ~last_clear_color;
    return last_clear_color;
  endfunction

  // Next position of the walk over the tile, skipping one
  function automatic logic [7:0] walk_next(int skip = -1);
    walk_position = (walk_position + 1) % TILE_PIXELS;
    if (walk_position == skip) begin
      walk_position = (walk_position + 1) % TILE_PIXELS;
    end
    return 8'(walk_position);
  endfunction

  function automatic logic [15:0] random_mask();
    int kind;
    kind = urange(RNG_TRAFFIC, 0, 99);
    if (kind < 35) begin
      return 16'hFFFF;
    end else if (kind < 55) begin
      return 16'h000F << (4 * urange(RNG_TRAFFIC, 0, 3));
    end else if (kind < 85) begin
      return 16'(urand(RNG_TRAFFIC));
    end else if (kind < 96) begin
      return 16'h0001 << urange(RNG_TRAFFIC, 0, 15);
    end
    return 16'h0000;
  endfunction

  // Stream of free quads, one a cycle, walking the tile
  function automatic void push_stream(int count, int skip = -1, bit full_masks = 1'b1);
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      logic [15:0] mask;
      mask = full_masks ? 16'hFFFF : 16'(urand(RNG_TRAFFIC)) | 16'h0001;
      void'(push_quad(walk_next(skip), mask));
    end
  endfunction

  // One release wakes four waiting quads while free quads keep coming
  function automatic void push_wakeup_burst(int stream_length);
    logic [7:0] pos;
    pos = walk_next();
    void'(push_quad(pos, 16'hFFFF));
    /* verilator unroll_disable */
    for (int pixel = 0; pixel < 4; pixel++) begin
      void'(push_quad(pos, 16'h000F << (4 * pixel)));
    end
    push_stream(stream_length, int'(pos));
  endfunction

  // Random traffic on a few positions, so that quads collide
  function automatic void push_random_traffic(int count, int positions, int gap_percent, int gap_max, int tile_permille);
    logic [7:0] pool [16];
    /* verilator unroll_disable */
    for (int index = 0; index < 16; index++) begin
      pool[index] = 8'(urand(RNG_TRAFFIC));
    end
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      int gap;
      gap = chance(RNG_TRAFFIC, gap_percent) ? urange(RNG_TRAFFIC, 1, gap_max) : 0;
      if (tile_permille > 0 && urange(RNG_TRAFFIC, 0, 999) < tile_permille) begin
        int op;
        op = urange(RNG_TRAFFIC, 1, 3);
        push_tile(3'(op), next_clear_color(), gap);
        gap = 0;
      end
      void'(push_quad(pool[urange(RNG_TRAFFIC, 0, positions - 1)], random_mask(), gap));
    end
  endfunction

  // Resets
  task automatic reset_both();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    wait_edges(60);
    #(clk_period_ns * 0.3);
    release_apb_reset();
    wait_edges(3);
    rst_n = 1'b1;
    while (!core_up || apb_release_edges < 2) begin
      @(negedge clk);
    end
    wait_edges(4);
    note("reset released in both domains");
  endtask

  // Assert the core reset between clock edges, as an asynchronous source does
  task automatic assert_core_reset();
    #(clk_period_ns * 0.2);
    rst_n = 1'b0;
    regw_quiet = 1'b1;
    regw_quiet_until = 1000000;
    core_resets++;
    core_up = 1'b0;
    core_up_edge = 1000000;
    core_reset_edges = 0;
    /* verilator unroll_disable */
    foreach (intake_queue[index]) begin
      if (intake_queue[index].kind == KIND_QUAD) begin
        quad_state[intake_queue[index].id] = DROPPED;
      end
    end
    if (intake_offering && intake_offer.kind == KIND_QUAD) begin
      quad_state[intake_offer.id] = DROPPED;
    end
    intake_queue.delete();
    intake_offering = 1'b0;
    shader_pending.delete();
    shader_injected.delete();
    res_offering = 1'b0;
    ld_offering = '0;
    model_core_reset();
    #(clk_period_ns * 0.05);
    check_outputs_quiet("just after rst_n fell");
    note("core reset asserted");
  endtask

  // Release between edges, so that the block is up two edges later
  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    note("core reset released");
  endtask

  // Raise rst_n with the next descriptor already offered
  task automatic release_core_reset_offering();
    rst_n = 1'b1;
    if (intake_queue.size() > 0) begin
      intake_offer = intake_queue.pop_front();
      intake_offering = 1'b1;
      quad_valid <= 1'b1;
      quad_desc <= intake_offer.desc;
    end
    note("core reset released, descriptor offered at once");
  endtask

  task automatic release_apb_reset();
    apb_presetn = 1'b1;
    apb_release_time = $realtime;
    note("APB reset released");
  endtask

  task automatic assert_apb_reset();
    apb_presetn = 1'b0;
    apb_resets++;
    apb_reset_edges = 0;
    #(0.05);
    check_apb_quiet("just after apb_presetn fell");
    note("APB reset asserted");
  endtask

  // Register checks in a quiet block
  task automatic check_counters(string when);
    logic [31:0] value [4];
    string expected [4];
    logic [11:0] addr [4] = '{ADDR_QUAD_COUNT, ADDR_RESULT_COUNT, ADDR_WAIT_COUNT, ADDR_TILE_COUNT};
    string name [4] = '{"QUAD_COUNT", "RESULT_COUNT", "WAIT_COUNT", "TILE_COUNT"};
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) begin
      apb_read(addr[index], value[index]);
      check_counter_between(value[index], counter_min(addr[index]), counter_max(addr[index]), {when, ": ", name[index]});
      expected[index] = count_range(counter_min(addr[index]), counter_max(addr[index]));
    end
    note($sformatf("%s: counters read %0d quads, %0d results, %0d waited, %0d tile commands, expected %s, %s, %s and %s", when,
                   value[0], value[1], value[2], value[3], expected[0], expected[1], expected[2], expected[3]));
  endtask

  // Wait until COUNT_ENABLE has settled in the core, so that counts are exact again
  task automatic wait_count_settled();
    while (count_free()) begin
      @(negedge clk);
    end
  endtask

  task automatic check_idle_registers(string when);
    apb_expect(ADDR_ID, ID_VALUE, '1, {when, ": ID"});
    apb_expect(ADDR_CONTROL, control_value, 32'h1, {when, ": CONTROL"});
    apb_expect(ADDR_STATUS, 32'h0, 32'h37F, {when, ": STATUS"});
    apb_expect(ADDR_ERROR, 32'(error_expected), 32'h7, {when, ": ERROR"});
    check_counters(when);
  endtask

  // Tile commands run to completion
  task automatic run_tile(logic [2:0] op, logic [31:0] color = 32'h0);
    push_tile(op, color);
    wait_idle();
  endtask

  // Every descriptor pushed was accepted, sent once and answered
  function automatic void check_all_answered();
    int missing;
    missing = 0;
    /* verilator unroll_disable */
    for (int id = 0; id < next_quad; id++) begin
      if (quad_state[id] != ANSWERED && quad_state[id] != DROPPED) begin
        if (missing == 0) begin
          fail($sformatf("quad %0d never completed (state %0d)", id, quad_state[id]));
        end
        missing++;
      end
    end
    if (missing > 1) begin
      fail($sformatf("%0d quads in all never completed", missing));
    end
  endfunction

  task automatic final_checks();
    note("final checks");
    wait_idle(40);
    check_all_answered();
    check_idle_registers("end of run");
  endtask

  task automatic finish_run();
    finishing = 1'b1;
    if (test_pins.violations != 0) begin
      fail($sformatf("%0d test pin violations (scan_en or test_mode unknown, or changed less than 10 ns before a rising clock edge)",
                     test_pins.violations));
    end
    $display("sru_tb: %0d regw transfers checked, %0d results, %0d store words, %0d free-latency checks, %0d reissue checks, %0d APB accesses, at most %0d quads held",
             checked_transfers, checked_results, checked_store_words, free_latency_checked, reissue_checked, apb_completed, held_max);
    $display("FIGURE cycles %0d", now);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", error_count, run_name);
    end
    $finish;
  endtask
