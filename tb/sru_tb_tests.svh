// Testbench runs

  // Result with a tag of the test's choosing
  function automatic void inject_result(int tag, logic [15:0] mask);
    injected_result_t injected;
    injected.tag = 6'(tag);
    injected.mask = mask;
    injected.data = urand512(RNG_SHADER);
    shader_injected.push_back(injected);
  endfunction

  task automatic wait_state(int id, int state);
    while (quad_state[id] < state) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_until_edge(int edge_wanted);
    while (now < edge_wanted) begin
      @(negedge clk);
    end
  endtask

  // Error flags, then clear them bit by bit
  task automatic check_and_clear_errors(logic [2:0] expected, string what);
    apb_expect(ADDR_ERROR, 32'(expected), 32'h7, what);
    apb_write(ADDR_ERROR, 32'(~expected & 3'h7));
    apb_expect(ADDR_ERROR, 32'(expected), 32'h7, {what, ", after writing 1 to the other flags"});
    apb_write(ADDR_ERROR, 32'(expected));
    error_expected = '0;
    apb_expect(ADDR_ERROR, 32'h0, 32'h7, {what, ", after writing 1 to clear"});
  endtask

  task automatic traffic_with_counter_reads(int reads);
    /* verilator unroll_disable */
    for (int read = 0; read < reads && intake_queue.size() > 0; read++) begin
      wait_edges(150);
      apb_expect_counter_between(ADDR_QUAD_COUNT, "QUAD_COUNT during traffic");
      apb_expect_counter_between(ADDR_RESULT_COUNT, "RESULT_COUNT during traffic");
    end
  endtask

  // Throughput window with wake-up bursts around it
  task automatic test_workload();
    int first_stream;
    int window_start;
    int window_results;
    real window_start_ns;
    shader_delay_min = TABLE_DEPTH - 16;
    shader_delay_max = TABLE_DEPTH - 16;
    ready_mode = READY_HIGH;
    note("workload: tile clear");
    run_tile(OP_CLEAR, next_clear_color());

    note("workload: wake-up bursts, then a stream of free quads, then more bursts");
    /* verilator unroll_disable */
    for (int burst = 0; burst < 3; burst++) begin
      push_wakeup_burst(60);
    end
    first_stream = next_quad;
    push_stream(4400);
    /* verilator unroll_disable */
    for (int burst = 0; burst < 3; burst++) begin
      push_wakeup_burst(60);
    end

    // Window opens once the pipeline has filled
    wait_state(first_stream + 200, ACCEPTED);
    window_start = now;
    window_start_ns = $realtime;
    window_results = results_total;
    note("workload: throughput window opens");
    wait_edges(4000);
    window_results = results_total - window_results;
    note($sformatf("workload: %0d results taken in the 4000 edges after edge %0d", window_results, window_start));
    $display("FIGURE quads_per_kcycle %0.2f", real'(window_results) / 4.0);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);

    wait_idle();
    note("workload: tile store");
    run_tile(OP_STORE);
    $display("FIGURE free_quad_latency %0d", free_latency_max);
    note($sformatf("workload: largest free-quad latency %0d over %0d quads", free_latency_max, free_latency_samples));
    if (free_latency_samples < 4000) begin
      fail($sformatf("only %0d free quads qualified for the latency figure", free_latency_samples));
    end
  endtask

  // Random traffic with collisions, stalls and tile commands
  task automatic test_random();
    load_gap_percent = 30;
    load_gap_max = 5;
    store_ready_mode = STORE_READY_ALL_PORTS;
    store_stall_max = 12;
    note("random: tile load");
    run_tile(OP_LOAD);

    note("random: mixed traffic on six positions");
    shader_delay_min = 1;
    shader_delay_max = 40;
    shader_long_percent = 5;
    shader_long_max = 100;
    shader_partial_percent = 20;
    ready_mode = READY_RANDOM;
    ready_stall_percent = 3;
    ready_stall_max = 20;
    push_random_traffic(1500, 6, 30, 4, 4);
    traffic_with_counter_reads(4);
    wait_idle();

    note("random: two positions, short round trips");
    shader_delay_min = 1;
    shader_delay_max = 12;
    shader_long_percent = 0;
    ready_stall_percent = 2;
    push_random_traffic(1200, 2, 10, 3, 0);
    wait_idle();

    note("random: long round trips fill the quad table");
    shader_delay_min = 20;
    shader_delay_max = 60;
    shader_long_percent = 20;
    shader_long_max = 150;
    ready_stall_percent = 2;
    push_random_traffic(800, 8, 5, 2, 4);
    wait_idle();

    note("random: no stalls, sparse intake");
    shader_delay_min = 1;
    shader_delay_max = 30;
    shader_long_percent = 0;
    ready_mode = READY_HIGH;
    push_random_traffic(1000, 16, 50, 6, 0);
    wait_idle();

    note("random: tile store");
    run_tile(OP_STORE);
    if (free_latency_checked < 200 || reissue_checked < 20) begin
      fail($sformatf("latency rules checked on only %0d free and %0d waiting quads", free_latency_checked, reissue_checked));
    end
  endtask

  // regw_ready stalls of every length at full rate
  task automatic test_stalls();
    note("stalls: tile clear");
    run_tile(OP_CLEAR, next_clear_color());
    shader_delay_min = 1;
    shader_delay_max = 32;
    ready_mode = READY_SCRIPT;
    /* verilator unroll_disable */
    for (int length = 1; length <= 20; length++) begin
      ready_script.push_back(urange(RNG_STALL, 1, 8));
      ready_script.push_back(-length);
    end
    /* verilator unroll_disable */
    for (int length = 20; length >= 1; length--) begin
      ready_script.push_back(1);
      ready_script.push_back(-length);
    end
    note("stalls: stall lengths 1 to 20, then 20 to 1 one cycle apart");
    push_stream(1000, -1, 1'b0);
    while (ready_script.size() > 0) begin
      @(negedge clk);
    end
    note("stalls: random stalls");
    ready_mode = READY_RANDOM;
    ready_stall_percent = 10;
    ready_stall_max = 20;
    wait_idle();
    push_stream(600, -1, 1'b0);
    wait_idle();

    // Three entries stay free, so quad_ready must stay high
    note("stalls: full rate with the quad table three entries short of full");
    ready_mode = READY_HIGH;
    shader_delay_min = TABLE_DEPTH - REISSUE_LATENCY - 4;
    shader_delay_max = TABLE_DEPTH - REISSUE_LATENCY - 4;
    push_stream(400, -1, 1'b0);
    wait_idle();
    note("stalls: tile store");
    run_tile(OP_STORE);
  endtask

  // Quad B on the pixel of quad A, with B's read and write placed around A's write
  task automatic fill_write_trial(logic [7:0] pos, logic [15:0] mask_a, logic [15:0] mask_b, int read_offset, int write_offset);
    int first;
    int second;
    int result_a;
    first = push_quad(pos, mask_a);
    quad_delay[first] = 20;
    wait_state(first, TRANSFERRED);
    result_a = quad_transfer_edge[first] + 20;
    wait_until_edge(result_a + read_offset - 2);
    if (now != result_a + read_offset - 2) begin
      fail($sformatf("trial at %02x: edge %0d passed before quad B could be placed", pos, result_a + read_offset - 2));
    end
    second = push_quad(pos, mask_b);
    quad_result_at[second] = result_a + write_offset;
    wait_state(second, ANSWERED);
    wait_state(first, ANSWERED);
    if (quad_accept_edge[second] != result_a + read_offset || quad_result_edge[first] != result_a) begin
      fail($sformatf("trial at %02x: quad B accepted at offset %0d, quad A answered at offset %0d, wanted %0d and 0", pos,
                     quad_accept_edge[second] - result_a, quad_result_edge[first] - result_a, read_offset));
    end
  endtask

  task automatic test_ordering();
    int blocker;
    int second_blocker;
    int waiting;
    int burst [4];
    int trial;
    logic [7:0] pos;

    note("ordering: tile clear");
    run_tile(OP_CLEAR, next_clear_color());
    ready_mode = READY_HIGH;

    // Same-pixel chains with the shortest round trip, so every read meets its predecessor's write
    shader_delay_min = 1;
    shader_delay_max = 1;
    note("ordering: same-pixel chains, result the cycle after the transfer");
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) begin
      void'(push_quad(8'h11, 16'hFFFF));
    end
    wait_idle();
    /* verilator unroll_disable */
    for (int chain_number = 0; chain_number < 6; chain_number++) begin
      logic [15:0] mask;
      pos = 8'(urand(RNG_TRAFFIC));
      mask = 16'(urand(RNG_TRAFFIC)) | 16'h0001;
      /* verilator unroll_disable */
      for (int index = 0; index < 6; index++) begin
        logic [15:0] overlap;
        overlap = mask & (16'h0001 << urange(RNG_TRAFFIC, 0, 15));
        if (overlap == '0) begin
          overlap = mask & -mask;
        end
        mask = (16'(urand(RNG_TRAFFIC)) & 16'(urand(RNG_TRAFFIC))) | overlap;
        void'(push_quad(pos, mask));
      end
    end
    wait_idle();
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) begin
      void'(push_quad(8'h2C, 16'hFFFF));
      void'(push_quad(8'hD3, 16'hF00F));
    end
    wait_idle();
    shader_partial_percent = 60;
    /* verilator unroll_disable */
    for (int index = 0; index < 10; index++) begin
      void'(push_quad(8'h47, 16'hFFFF));
    end
    wait_idle();
    shader_partial_percent = 0;

    // Release to reissue with nothing else to issue
    shader_delay_min = 3;
    shader_delay_max = 3;
    note("ordering: release to reissue with idle intake");
    /* verilator unroll_disable */
    for (int variant = 0; variant < 5; variant++) begin
      pos = 8'(urand(RNG_TRAFFIC));
      blocker = push_quad(pos, variant == 1 || variant == 2 ? 16'h00FF : 16'hFFFF);
      quad_delay[blocker] = variant == 2 ? 20 : 12 + variant;
      second_blocker = -1;
      if (variant == 1 || variant == 2) begin
        second_blocker = push_quad(pos, 16'hFF00, 2);
        quad_delay[second_blocker] = variant == 2 ? 8 : 20;
      end
      if (variant == 3) begin
        quad_result_mask_set[blocker] = 1'b1;
        quad_result_mask[blocker] = 16'h0000;
      end
      waiting = push_quad(pos, 16'hFFFF, variant == 4 ? 12 : 0);
      wait_idle();
      if (second_blocker >= 0 && quad_result_edge[second_blocker] > quad_result_edge[blocker]) begin
        blocker = second_blocker;
      end
      if (quad_transfer_edge[waiting] - quad_result_edge[blocker] != REISSUE_LATENCY) begin
        fail($sformatf("waiting quad %0d reached regw %0d edges after its last predecessor's result, expected %0d",
                       waiting, quad_transfer_edge[waiting] - quad_result_edge[blocker], REISSUE_LATENCY));
      end
    end

    // Acceptance around the release of a colliding quad
    note("ordering: quads accepted around the result of a colliding quad");
    /* verilator unroll_disable */
    for (int offset = -3; offset <= 3; offset++) begin
      int first;
      int result_a;
      int second;
      pos = 8'(8'h60 + offset);
      first = push_quad(pos, 16'hFFFF);
      quad_delay[first] = 20;
      wait_state(first, TRANSFERRED);
      result_a = quad_transfer_edge[first] + 20;
      wait_until_edge(result_a + offset - 2);
      second = push_quad(pos, 16'h0FF0);
      wait_idle();
      if (quad_accept_edge[second] != result_a + offset) begin
        fail($sformatf("quad %0d accepted %0d edges after the result, wanted %0d", second, quad_accept_edge[second] - result_a, offset));
      end
      if (quad_free[second] != (offset > 0)) begin
        fail($sformatf("testbench: quad %0d at offset %0d classed as %s", second, offset, quad_free[second] ? "free" : "waiting"));
      end
      if (offset > 0 && quad_transfer_edge[second] - quad_accept_edge[second] > FREE_LATENCY_LIMIT) begin
        fail($sformatf("free quad %0d accepted after the release reached regw %0d edges after acceptance", second,
                       quad_transfer_edge[second] - quad_accept_edge[second]));
      end
      if (offset <= 0 && quad_transfer_edge[second] != result_a + REISSUE_LATENCY) begin
        fail($sformatf("quad %0d accepted %0d edges after the result of its predecessor reached regw %0d edges after that result, expected %0d",
                       second, offset, quad_transfer_edge[second] - result_a, REISSUE_LATENCY));
      end
    end

    // Disjoint masks on one cleared pixel, at every offset of reads and writes
    note("ordering: tile load, tile clear, then disjoint quads on cleared pixels");
    run_tile(OP_LOAD);
    run_tile(OP_CLEAR, next_clear_color());
    shader_delay_min = 3;
    shader_delay_max = 3;
    trial = 0;
    /* verilator unroll_disable */
    for (int read_offset = -16; read_offset <= 3; read_offset++) begin
      /* verilator unroll_disable */
      for (int write_offset = -4; write_offset <= 4; write_offset++) begin
        logic [15:0] mask_a;
        logic [15:0] mask_b;
        int feasible;
        feasible = write_offset >= read_offset + REISSUE_LATENCY + 1;
        if (!feasible && !(write_offset == 4 && read_offset + REISSUE_LATENCY + 1 > 4)) begin
          continue;
        end
        case (trial % 3)
          0: begin
            mask_a = 16'h3333;
            mask_b = 16'hCCCC;
          end
          1: begin
            mask_a = 16'hAAAA;
            mask_b = 16'h5555;
          end
          default: begin
            mask_a = 16'h000C << (4 * (trial % 4));
            mask_b = 16'h0003 << (4 * (trial % 4));
          end
        endcase
        fill_write_trial(8'(trial), mask_a, mask_b, read_offset, feasible ? write_offset : read_offset + REISSUE_LATENCY + 1);
        trial++;
      end
    end
    note($sformatf("ordering: %0d fill-write trials, reading every trial pixel back", trial));
    /* verilator unroll_disable */
    for (int index = 0; index < trial; index++) begin
      void'(push_quad(8'(index), 16'hFFFF));
    end
    wait_idle();
    run_tile(OP_STORE);

    // Waiting quads that become ready while free quads arrive every cycle
    note("ordering: starvation, four quads woken under a stream of free quads");
    shader_delay_min = 8;
    shader_delay_max = 8;
    pos = walk_next();
    blocker = push_quad(pos, 16'hFFFF);
    quad_delay[blocker] = 30;
    /* verilator unroll_disable */
    for (int pixel = 0; pixel < 4; pixel++) begin
      burst[pixel] = push_quad(pos, 16'h000F << (4 * pixel));
    end
    push_stream(250, int'(pos));
    wait_idle();
    /* verilator unroll_disable */
    for (int pixel = 0; pixel < 4; pixel++) begin
      int delay;
      delay = quad_transfer_edge[burst[pixel]] - quad_result_edge[blocker];
      note($sformatf("ordering: woken quad %0d reached regw %0d edges after the release", burst[pixel], delay));
      if (delay > 64) begin
        fail($sformatf("woken quad %0d waited %0d edges for an issue slot under a stream of free quads", burst[pixel], delay));
      end
    end
    if (reissue_checked < 60) begin
      fail($sformatf("exact reissue latency checked on only %0d quads", reissue_checked));
    end
  endtask

  // Tile clear, load and store with back-pressure
  task automatic test_tile();
    logic [31:0] value;
    logic [7:0] pos;
    load_gap_percent = 40;
    load_gap_max = 6;
    shader_delay_min = 1;
    shader_delay_max = 30;
    shader_partial_percent = 30;
    ready_mode = READY_HIGH;

    note("tile: load with gaps, then quads reading and writing");
    run_tile(OP_LOAD);
    push_random_traffic(300, 8, 20, 3, 0);
    wait_idle();

    note("tile: store with back-pressure on one port");
    store_ready_mode = STORE_READY_ONE_PORT;
    store_stall_port = urange(RNG_TILE, 0, 3);
    store_stall_max = 30;
    run_tile(OP_STORE);
    note("tile: store with back-pressure on every port");
    store_ready_mode = STORE_READY_ALL_PORTS;
    run_tile(OP_STORE);

    note("tile: clear, partial writes, store");
    store_ready_mode = STORE_READY_HIGH;
    run_tile(OP_CLEAR, next_clear_color());
    /* verilator unroll_disable */
    for (int index = 0; index < 120; index++) begin
      pos = 8'(urand(RNG_TRAFFIC));
      void'(push_quad(pos, 16'h0001 << urange(RNG_TRAFFIC, 0, 15)));
      void'(push_quad(pos, random_mask()));
    end
    wait_idle();
    run_tile(OP_STORE);

    note("tile: quads right behind a clear and a load");
    push_tile(OP_CLEAR, next_clear_color());
    void'(push_quad(8'h00, 16'hFFFF));
    void'(push_quad(8'hFF, 16'hFFFF));
    wait_idle();
    push_tile(OP_LOAD, '0);
    void'(push_quad(8'hFF, 16'hFFFF));
    void'(push_quad(8'h00, 16'hFFFF));
    wait_idle();

    note("tile: store, then load at once, store stalls on one port");
    store_ready_mode = STORE_READY_ONE_PORT;
    store_stall_port = urange(RNG_TILE, 0, 3);
    store_stall_max = 40;
    push_tile(OP_STORE, '0);
    push_tile(OP_LOAD, '0);
    wait_idle();
    store_ready_mode = STORE_READY_HIGH;
    note("tile: every pixel of the loaded tile read back");
    /* verilator unroll_disable */
    for (int index = 0; index < TILE_PIXELS; index++) begin
      void'(push_quad(8'(index), 16'hFFFF));
    end
    wait_idle();

    note("tile: quads, then store and clear at once, store stalls on every port");
    push_random_traffic(100, 8, 10, 2, 0);
    store_ready_mode = STORE_READY_ALL_PORTS;
    push_tile(OP_STORE, '0);
    push_tile(OP_CLEAR, next_clear_color());
    wait_idle();
    store_ready_mode = STORE_READY_HIGH;
    run_tile(OP_STORE);

    note("tile: STATUS and a result offered while a store waits for st_ready");
    store_ready_mode = STORE_READY_LOW;
    push_tile(OP_STORE, '0);
    wait_edges(30);
    inject_result(52, 16'hFFFF);
    wait_edges(30);
    apb_read(ADDR_STATUS, value);
    if (value[8] != 1'b1 || value[6:0] != 7'd0) begin
      fail($sformatf("STATUS %08x while a store waits, expected bit 8 set and no quads held", value));
    end
    if (!res_offering || error_expected != '0) begin
      fail("a result was taken while a tile store ran");
    end
    store_ready_mode = STORE_READY_HIGH;
    wait_idle();
    check_and_clear_errors(3'b001, "ERROR after a result offered during a store");

    note("tile: load, then quads on loaded colors, then store");
    run_tile(OP_LOAD);
    push_random_traffic(300, 8, 20, 3, 0);
    wait_idle();
    run_tile(OP_STORE);
  endtask

  // COUNT_ENABLE through a short core reset, with traffic offered from the release on
  task automatic count_enable_reset_trial(bit enable, int quads, int spacing, bit with_clear);
    string what;
    int expected_quads;

    if (spacing > 1) begin
      what = $sformatf("%0d quads %0d cycles apart", quads, spacing);
    end else begin
      what = $sformatf("%0d quads back to back", quads);
    end
    if (with_clear) begin
      what = {what, " behind a tile clear"};
    end
    what = $sformatf("%s after a core reset with COUNT_ENABLE %0d", what, enable);
    note({"reset_core: ", what});

    // Set COUNT_ENABLE and let it settle, so that the reset below is a core reset alone
    apb_write(ADDR_CONTROL, 32'(enable));
    wait_count_settled();

    // Queue the traffic during the reset, then offer it as rst_n rises
    assert_core_reset();
    if (with_clear) begin
      push_tile(OP_CLEAR, next_clear_color());
    end
    /* verilator unroll_disable */
    for (int index = 0; index < quads; index++) begin
      void'(push_quad(walk_next(), 16'hFFFF, spacing - 1));
    end
    wait_edges(3);
    release_core_reset_offering();
    if (core_reset_edges != 3) begin
      fail($sformatf("testbench: rst_n low for %0d rising clk edges, expected 3", core_reset_edges));
    end

    // Every event counted with COUNT_ENABLE 1, none with 0
    wait_idle();
    expected_quads = enable ? quads : 0;
    if (!counter_exact(ADDR_QUAD_COUNT, expected_quads) || !counter_exact(ADDR_RESULT_COUNT, expected_quads) ||
        !counter_exact(ADDR_TILE_COUNT, int'(enable && with_clear)) || !counter_exact(ADDR_WAIT_COUNT, 0)) begin
      fail($sformatf("testbench: model counted %s quads, %s results, %s waited and %s tile commands for %s",
                     count_range(count_quads_min, count_quads_max), count_range(count_results_min, count_results_max),
                     count_range(count_wait_min, count_wait_max), count_range(count_tiles_min, count_tiles_max), what));
    end
    check_idle_registers(what);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    logic [31:0] value;
    int stalled_held;
    int first;
    int ticket;

    note("reset_core: tile clear and traffic");
    shader_delay_min = 5;
    shader_delay_max = 40;
    ready_mode = READY_RANDOM;
    ready_stall_percent = 3;
    run_tile(OP_CLEAR, next_clear_color());
    push_random_traffic(300, 4, 20, 3, 0);
    push_unknown(3'd5);
    while (intake_queue.size() > 0 || intake_offering) begin
      @(negedge clk);
    end
    apb_expect(ADDR_ERROR, 32'h4, 32'h7, "ERROR after an unknown opcode");

    // Shader stalled with quads outstanding
    note("reset_core: shader stalled, quad table filling");
    ready_mode = READY_LOW;
    shader_paused = 1'b1;
    push_stream(80, -1, 1'b0);
    wait_edges(200);
    stalled_held = held;
    apb_read(ADDR_STATUS, value);
    if (int'(value[6:0]) != stalled_held || value[8] != 1'b0) begin
      fail($sformatf("STATUS %08x with the shader stalled, expected %0d quads held and no tile command", value, stalled_held));
    end
    shader_paused = 1'b0;
    wait_edges(3);

    // A core register access that waits when the reset arrives
    note("reset_core: core reset during an APB access to STATUS");
    ticket = apb_start(1'b0, ADDR_STATUS, '0, APB_RAW);
    @(posedge apb_penable);
    assert_core_reset();
    apb_finish(ticket);
    check_error_outcome(8, "STATUS read waiting when the core reset arrives");
    note($sformatf("reset_core: the waiting STATUS read ended with pslverr %b after %0d wait states", apb_last_error, apb_last_waits));

    note("reset_core: APB accesses while the core is in reset");
    apb_expect_error(1'b0, ADDR_STATUS, 2, "STATUS read in core reset");
    apb_expect_error(1'b0, ADDR_QUAD_COUNT, 2, "QUAD_COUNT read in core reset");
    apb_expect_error(1'b1, ADDR_ERROR, 2, "ERROR write in core reset");
    apb_expect(ADDR_ID, ID_VALUE, '1, "ID in core reset");
    apb_write(ADDR_CONTROL, 32'h1);
    apb_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL in core reset");
    wait_edges(10);

    // A descriptor offered in the first cycle after the reset
    release_core_reset();
    ready_mode = READY_RANDOM;
    @(negedge clk);
    push_tile(OP_CLEAR, next_clear_color());
    while (tile_accept_edge < core_up_edge) begin
      @(negedge clk);
      if (now > core_up_edge + 200) begin
        fail("tile clear offered after the core reset was never taken");
        finish_run();
      end
    end
    if (tile_accept_edge > core_up_edge + 16) begin
      fail($sformatf("descriptor offered after the core reset taken only %0d edges later", tile_accept_edge - core_up_edge));
    end
    push_random_traffic(400, 4, 20, 3, 0);
    wait_edges(40);
    apb_expect_counter_between(ADDR_QUAD_COUNT, "QUAD_COUNT after the core reset");
    wait_idle();
    check_idle_registers("after the core reset");

    // Core reset during a tile load, then a quad offered in the first cycle
    note("reset_core: core reset during a tile load");
    load_gap_percent = 40;
    load_gap_max = 4;
    push_tile(OP_LOAD, '0);
    while (ld_count[0] < 100) begin
      @(negedge clk);
    end
    assert_core_reset();
    wait_edges(25);
    release_core_reset();
    @(negedge clk);
    first = push_quad(8'h42, 16'hFFFF);
    wait_state(first, ACCEPTED);
    if (quad_accept_edge[first] > core_up_edge + 16) begin
      fail($sformatf("quad offered after the core reset taken only %0d edges later", quad_accept_edge[first] - core_up_edge));
    end
    wait_idle();
    note("reset_core: load re-initializes the tile");
    run_tile(OP_LOAD);
    push_random_traffic(300, 6, 20, 3, 0);
    wait_idle();
    check_idle_registers("after the core reset during a load");

    // Short core resets with COUNT_ENABLE held, at the shortest round trip
    note("reset_core: COUNT_ENABLE held through 3-cycle core resets");
    ready_mode = READY_HIGH;
    shader_delay_min = 1;
    shader_delay_max = 1;
    count_enable_reset_trial(1'b0, 20, 8, 1'b1);
    count_enable_reset_trial(1'b0, 30, 1, 1'b0);
    count_enable_reset_trial(1'b1, 20, 8, 1'b1);
    count_enable_reset_trial(1'b1, 30, 1, 1'b0);
    ready_mode = READY_RANDOM;
    shader_delay_min = 5;
    shader_delay_max = 40;

    // CONTROL written in reset reaches the core when it leaves reset
    note("reset_core: COUNT_ENABLE cleared during a core reset");
    assert_core_reset();
    apb_write(ADDR_CONTROL, 32'h0);
    wait_edges(10);
    release_core_reset();
    wait_count_settled();
    run_tile(OP_CLEAR, next_clear_color());
    push_random_traffic(200, 6, 20, 3, 0);
    wait_idle();
    check_idle_registers("after a core reset with COUNT_ENABLE 0");
    apb_write(ADDR_CONTROL, 32'h1);
    wait_count_settled();
    push_random_traffic(200, 6, 20, 3, 0);
    wait_idle();
  endtask

  // APB reset alone in mid-traffic
  task automatic test_reset_apb();
    int ticket;

    note("reset_apb: tile clear and traffic");
    shader_delay_min = 3;
    shader_delay_max = 40;
    ready_mode = READY_RANDOM;
    ready_stall_percent = 3;
    run_tile(OP_CLEAR, next_clear_color());
    push_random_traffic(1500, 6, 20, 3, 0);
    wait_edges(200);

    // Reset, then an access in the first cycle after it
    note("reset_apb: APB reset in mid-traffic");
    @(posedge apb_pclk);
    #(3.1);
    assert_apb_reset();
    repeat (4) @(posedge apb_pclk);
    #(3.1);
    release_apb_reset();
    apb_expect(ADDR_ID, ID_VALUE, '1, "ID read in the first cycle after the APB reset");
    apb_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL after the APB reset");
    apb_expect_counter_between(ADDR_QUAD_COUNT, "QUAD_COUNT after the APB reset");

    // An access open when the reset ends
    note("reset_apb: access open across the end of an APB reset");
    wait_edges(50);
    @(posedge apb_pclk);
    #(3.1);
    assert_apb_reset();
    ticket = apb_start(1'b0, ADDR_ID, '0, APB_RAW);
    repeat (5) @(posedge apb_pclk);
    #(3.1);
    release_apb_reset();
    apb_finish(ticket);
    if (apb_last_error || apb_last_data != ID_VALUE) begin
      fail($sformatf("ID read open across the APB reset ended with pslverr %b prdata %08x", apb_last_error, apb_last_data));
    end
    note("reset_apb: core register read open across the end of an APB reset");
    @(posedge apb_pclk);
    #(3.1);
    assert_apb_reset();
    ticket = apb_start(1'b0, ADDR_STATUS, '0, APB_RAW);
    repeat (3) @(posedge apb_pclk);
    #(3.1);
    release_apb_reset();
    apb_finish(ticket);
    if (apb_last_error) begin
      fail("STATUS read open across the APB reset ended with pslverr");
    end
    wait_idle();
    check_idle_registers("after APB resets in mid-traffic");

    // COUNT_ENABLE, and CONTROL back to its reset value
    note("reset_apb: counters held while COUNT_ENABLE is 0");
    apb_write(ADDR_CONTROL, 32'h0);
    apb_expect(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL after writing 0");
    wait_count_settled();
    push_random_traffic(200, 6, 20, 3, 10);
    wait_idle();
    check_counters("with COUNT_ENABLE 0");
    note("reset_apb: APB reset restores COUNT_ENABLE");
    @(posedge apb_pclk);
    #(3.1);
    assert_apb_reset();
    repeat (3) @(posedge apb_pclk);
    #(3.1);
    release_apb_reset();
    apb_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL after the APB reset");
    wait_count_settled();
    push_random_traffic(300, 6, 20, 3, 0);
    wait_idle();
    check_counters("after the APB reset restored COUNT_ENABLE");

    // The reset may fall in any cycle of the transfer of CONTROL to the core
    note("reset_apb: APB reset at each apb_pclk cycle after COUNT_ENABLE is cleared");
    /* verilator unroll_disable */
    for (int offset = 0; offset < 6; offset++) begin
      apb_write(ADDR_CONTROL, 32'h0);
      repeat (offset) @(posedge apb_pclk);
      #(3.1);
      assert_apb_reset();
      repeat (2) @(posedge apb_pclk);
      #(3.1);
      release_apb_reset();
      wait_count_settled();
      push_random_traffic(20, 6, 20, 3, 0);
      wait_idle();
      check_counters($sformatf("after an APB reset %0d apb_pclk cycles after clearing COUNT_ENABLE", offset));
    end

    note("reset_apb: COUNT_ENABLE cleared in the first access after an APB reset");
    @(posedge apb_pclk);
    #(3.1);
    assert_apb_reset();
    repeat (2) @(posedge apb_pclk);
    #(3.1);
    release_apb_reset();
    apb_write(ADDR_CONTROL, 32'h0);
    wait_count_settled();
    push_random_traffic(40, 6, 20, 3, 0);
    wait_idle();
    check_counters("with COUNT_ENABLE cleared right after an APB reset");

    // Traffic during the reset may be counted either way, and the counts after it must be exact again
    note("reset_apb: traffic during a long APB reset with COUNT_ENABLE cleared");
    @(posedge apb_pclk);
    #(3.1);
    assert_apb_reset();
    push_random_traffic(60, 6, 20, 3, 0);
    wait_idle();
    @(posedge apb_pclk);
    #(3.1);
    release_apb_reset();
    wait_count_settled();
    check_counters("after traffic during an APB reset");
    push_random_traffic(40, 6, 20, 3, 0);
    wait_idle();
    check_counters("after traffic during and after an APB reset");

    // Both resets, the APB one inside the core one
    note("reset_apb: APB reset during a core reset, COUNT_ENABLE cleared before it");
    assert_core_reset();
    wait_edges(10);
    @(posedge apb_pclk);
    #(3.1);
    assert_apb_reset();
    repeat (2) @(posedge apb_pclk);
    #(3.1);
    release_apb_reset();
    wait_edges(20);
    release_core_reset();
    wait_count_settled();
    run_tile(OP_CLEAR, next_clear_color());
    push_random_traffic(60, 6, 20, 3, 0);
    wait_idle();
    check_counters("after an APB reset inside a core reset");

    note("reset_apb: COUNT_ENABLE cleared during a core reset, then an APB reset");
    assert_core_reset();
    apb_write(ADDR_CONTROL, 32'h0);
    repeat (2) @(posedge apb_pclk);
    #(3.1);
    assert_apb_reset();
    repeat (2) @(posedge apb_pclk);
    #(3.1);
    release_apb_reset();
    wait_edges(20);
    release_core_reset();
    wait_count_settled();
    run_tile(OP_CLEAR, next_clear_color());
    push_random_traffic(60, 6, 20, 3, 0);
    wait_idle();
    check_counters("after COUNT_ENABLE was cleared and reset during a core reset");
  endtask

  // Bad tags, oversized result masks and unknown opcodes
  task automatic test_errors();
    logic [31:0] value;
    int blocker;
    int waiting [2];
    int quad;
    logic [7:0] pos;

    shader_delay_min = 3;
    shader_delay_max = 20;
    ready_mode = READY_HIGH;
    note("errors: tile load and clean traffic");
    run_tile(OP_LOAD);
    push_random_traffic(150, 8, 20, 3, 0);
    wait_idle();
    apb_expect(ADDR_ERROR, 32'h0, 32'h7, "ERROR after clean traffic");

    note("errors: unknown opcodes");
    /* verilator unroll_disable */
    for (int op = 4; op < 8; op++) begin
      push_unknown(3'(op));
    end
    void'(push_quad(8'h33, 16'hFFFF));
    wait_idle();
    check_and_clear_errors(3'b100, "ERROR after unknown opcodes");

    note("errors: tags of free entries, and tags above the table");
    inject_result(0, 16'hFFFF);
    inject_result(TABLE_DEPTH - 1, 16'hFFFF);
    /* verilator unroll_disable */
    for (int tag = TABLE_DEPTH; tag < 64; tag++) begin
      inject_result(tag, 16'hFFFF);
    end
    wait_idle();
    check_and_clear_errors(3'b001, "ERROR after tags of free entries");

    // Tags of free and waiting entries, with one quad at the shader
    note("errors: tags of free and waiting entries");
    pos = 8'h5A;
    blocker = push_quad(pos, 16'hFFFF);
    quad_delay[blocker] = 1000;
    waiting[0] = push_quad(pos, 16'h00F0);
    waiting[1] = push_quad(pos, 16'hFFFF);
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++) begin
      void'(push_quad(8'(8'h80 + index), 16'hFFFF));
    end
    wait_state(blocker, TRANSFERRED);
    wait_edges(80);
    /* verilator unroll_disable */
    for (int tag = 0; tag < TABLE_DEPTH; tag++) begin
      if (tag_owner[tag] < 0) begin
        inject_result(tag, 16'hFFFF);
      end
    end
    while (shader_injected.size() > 0 || res_offering) begin
      @(negedge clk);
    end
    wait_edges(40);
    if (quad_state[waiting[0]] != ACCEPTED || quad_state[waiting[1]] != ACCEPTED) begin
      fail("a waiting quad left the table on a result with a bad tag");
    end
    apb_expect(ADDR_ERROR, 32'h1, 32'h7, "ERROR after tags of free and waiting entries");
    /* verilator unroll_disable */
    foreach (shader_pending[index]) begin
      if (shader_pending[index].id == blocker) begin
        shader_pending[index].due = now + 2;
      end
    end
    wait_idle();
    check_and_clear_errors(3'b001, "ERROR after tags of free and waiting entries");

    note("errors: second result for an answered tag");
    quad = push_quad(8'h77, 16'h0FF0);
    wait_idle();
    inject_result(quad_tag[quad], 16'hFFFF);
    wait_idle();
    check_and_clear_errors(3'b001, "ERROR after a second result");
    note("errors: every pixel read back after the bad results");
    run_tile(OP_STORE);

    note("errors: result masks outside the issued mask");
    quad = push_quad(8'h91, 16'h000F);
    quad_result_mask_set[quad] = 1'b1;
    quad_result_mask[quad] = 16'h00FF;
    quad = push_quad(8'h92, 16'h0000);
    quad_result_mask_set[quad] = 1'b1;
    quad_result_mask[quad] = 16'hFFFF;
    quad = push_quad(8'h93, 16'h0F0F);
    quad_result_mask_set[quad] = 1'b1;
    quad_result_mask[quad] = 16'hFFFF;
    wait_idle();
    check_and_clear_errors(3'b010, "ERROR after oversized result masks");
    /* verilator unroll_disable */
    for (int index = 1; index <= 3; index++) begin
      void'(push_quad(8'(8'h90 + index), 16'hFFFF));
    end
    wait_idle();

    note("errors: all three flags, cleared one at a time");
    push_unknown(3'd6);
    inject_result(50, 16'h1234);
    quad = push_quad(8'h94, 16'h00F0);
    quad_result_mask_set[quad] = 1'b1;
    quad_result_mask[quad] = 16'hF0F0;
    wait_idle();
    apb_expect(ADDR_ERROR, 32'h7, 32'h7, "ERROR with all three flags");
    apb_write(ADDR_ERROR, 32'h2);
    apb_expect(ADDR_ERROR, 32'h5, 32'h7, "ERROR after clearing MASK_OUTSIDE");
    apb_write(ADDR_ERROR, 32'h5);
    error_expected = '0;
    apb_expect(ADDR_ERROR, 32'h0, 32'h7, "ERROR after clearing the rest");

    note("errors: APB decoding");
    apb_finish(apb_start(1'b0, 12'h008, '0, APB_CHECKED));
    apb_finish(apb_start(1'b1, 12'h00C, 32'hFFFF_FFFF, APB_CHECKED));
    apb_finish(apb_start(1'b0, 12'h018, '0, APB_CHECKED));
    apb_finish(apb_start(1'b0, 12'h030, '0, APB_CHECKED));
    apb_finish(apb_start(1'b1, 12'h100, 32'h1234_5678, APB_CHECKED));
    apb_finish(apb_start(1'b0, 12'hFFC, '0, APB_CHECKED));
    apb_expect(12'h003, ID_VALUE, '1, "ID at byte address 003");
    apb_expect(12'h006, control_value, 32'h1, "CONTROL at byte address 006");
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_QUAD_COUNT, 32'h0);
    apb_write(ADDR_TILE_COUNT, 32'h0);
    check_idle_registers("after writes to read-only registers");

    note("errors: traffic after the errors");
    shader_partial_percent = 20;
    ready_mode = READY_RANDOM;
    ready_stall_percent = 3;
    push_random_traffic(500, 6, 20, 3, 6);
    wait_idle();
    run_tile(OP_STORE);
  endtask

  task automatic wait_transferred(int first, int count);
    /* verilator unroll_disable */
    for (int id = first; id < first + count; id++) begin
      wait_state(id, TRANSFERRED);
    end
  endtask

  // Free quads from an idle pipeline. Element 0 of the caller's regw_ready script applies at the burst's own edge 0,
  // which is the acceptance of its first quad when lead is 0.
  task automatic regw_burst(int count, int lead = 0, int gap_index = -1, int gap = 0);
    int first;
    int start;
    start = now;
    first = next_quad;
    ready_mode = READY_SCRIPT;
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      void'(push_quad(walk_next(), 16'(urand(RNG_TRAFFIC)) | 16'h0001, index == 0 ? lead : index == gap_index ? gap : 0));
    end
    wait_transferred(first, count);
    if (quad_accept_edge[first] != start + 2 + lead) begin
      fail($sformatf("testbench: burst accepted from edge %0d, its regw_ready script expects edge %0d", quad_accept_edge[first],
                     start + 2 + lead));
    end
    while (ready_script.size() > 0) begin
      @(negedge clk);
    end
    wait_idle(4);
  endtask

  // regw_ready stalls against the pipeline model
  task automatic test_regw_stalls();
    int phases [8] = '{0, 4, 8, 9, 10, 13, 20, 40};
    int trials;
    int first;

    note("regw_stalls: tile clear");
    run_tile(OP_CLEAR, next_clear_color());
    shader_delay_min = 2;
    shader_delay_max = 12;
    pipe_on = 1'b1;

    note("regw_stalls: warm-up, 400 quads at full rate");
    first = next_quad;
    regw_burst(400);
    note($sformatf("regw_stalls: warm-up sent from edge %0d to %0d", quad_transfer_edge[first], quad_transfer_edge[first + 399]));

    // Phase 0 stalls the first acceptance, 9 the first offer, 40 a stream at full rate
    /* verilator unroll_disable */
    foreach (phases[index]) begin
      /* verilator unroll_disable */
      for (int length = 1; length <= 20; length++) begin
        ready_script.push_back(phases[index]);
        ready_script.push_back(-length);
        regw_burst(phases[index] + length + 30);
      end
      note($sformatf("regw_stalls: stalls of 1 to 20 cycles from edge %0d of a burst, %0d quads deferred for credits so far",
                     phases[index], pipe_deferred_total));
    end

    note("regw_stalls: regw_ready toggling every cycle for 40 cycles, starting high");
    ready_script.push_back(20);
    /* verilator unroll_disable */
    for (int cycle = 0; cycle < 40; cycle++) begin
      ready_script.push_back(cycle % 2 == 0 ? 1 : -1);
    end
    regw_burst(120);
    note("regw_stalls: regw_ready toggling every cycle for 40 cycles, starting low");
    ready_script.push_back(20);
    /* verilator unroll_disable */
    for (int cycle = 0; cycle < 40; cycle++) begin
      ready_script.push_back(cycle % 2 == 0 ? -1 : 1);
    end
    regw_burst(120);

    // For each ready spell every length comes once first and once second
    /* verilator unroll_disable */
    for (int spell = 1; spell <= 5; spell++) begin
      /* verilator unroll_disable */
      for (int length = 1; length <= 20; length++) begin
        int second;
        second = (length - 1 + 7 * spell) % 20 + 1;
        ready_script.push_back(20);
        ready_script.push_back(-length);
        ready_script.push_back(spell);
        ready_script.push_back(-second);
        regw_burst(20 + length + spell + second + 30);
      end
      note($sformatf("regw_stalls: two stalls of 1 to 20 cycles, %0d ready cycles between", spell));
    end

    // The bubble of a gap at the intake reaches regw 9 edges later
    trials = 0;
    /* verilator unroll_disable */
    for (int gap = 1; gap <= 8; gap++) begin
      /* verilator unroll_disable */
      for (int offset = 0; offset <= gap + REISSUE_LATENCY + 7; offset++) begin
        ready_script.push_back(20 + offset);
        ready_script.push_back(-(1 + (7 * trials) % 20));
        regw_burst(60, 0, 20, gap);
        trials++;
      end
      note($sformatf("regw_stalls: supply gap of %0d cycles, stalls from the gap to 8 edges after its bubble left regw", gap));
    end

    note($sformatf("regw_stalls: %0d transfers checked against the pipeline model, %0d quads deferred for credits", pipe_checked,
                   pipe_deferred_total));
    if (pipe_deferred_total == 0) begin
      fail("no stall used up the return-buffer credits");
    end
    pipe_on = 1'b0;
    note("regw_stalls: tile store");
    ready_mode = READY_HIGH;
    run_tile(OP_STORE);
  endtask

  // Core reset with quads held at regw or streaming through it
  task automatic regw_reset_trial(bit stalled, int cycles, bit ready_in_reset);
    int first;
    int release_edge;
    int rise_edge;
    logic [31:0] color;
    string traffic;
    string level;

    traffic = stalled ? "stalled shader" : "full-rate stream";
    level = ready_in_reset ? "high" : "low";
    note($sformatf("regw_reset: %s, %0d-cycle core reset with regw_ready %s", traffic, cycles, level));
    ready_mode = stalled ? READY_LOW : READY_HIGH;
    push_stream(stalled ? 40 : 300, -1, 1'b0);
    wait_edges(stalled ? 40 : 60);
    if (regw_valid !== 1'b1 || regw_ready !== !stalled || live_quads.size() < 8) begin
      fail($sformatf("testbench: regw_valid %b regw_ready %b with %0d quads held before the reset", regw_valid, regw_ready,
                     live_quads.size()));
    end
    note($sformatf("regw_reset: %0d quads held, quad %0d offered on regw", live_quads.size(), context_quad(regw_context)));

    // Reset for exactly the given number of rising edges
    ready_mode = ready_in_reset ? READY_HIGH : READY_LOW;
    regw_ready <= ready_in_reset;
    assert_core_reset();
    #(clk_period_ns * (real'(cycles) - 0.05));

    // A mask-0 quad has every lane 0, and the clear defines the colors of the rest
    first = push_quad(walk_next(), 16'h0000);
    push_stream(8, -1, 1'b0);
    color = next_clear_color();
    push_tile(OP_CLEAR, color);
    push_stream(40, -1, 1'b0);
    ready_mode = READY_HIGH;
    release_edge = now;
    release_core_reset_offering();

    // First rise of regw_valid after the reset
    while (regw_valid !== 1'b1) begin
      @(negedge clk);
    end
    rise_edge = now;
    wait_state(first, TRANSFERRED);
    note($sformatf("regw_reset: first quad accepted %0d edges after rst_n rose, offered %0d edges after that, sent with tag %0d",
                   quad_accept_edge[first] - release_edge, rise_edge - quad_accept_edge[first], quad_tag[first]));
    if (quad_accept_edge[first] > core_up_edge + 16) begin
      fail($sformatf("quad offered as rst_n rose taken %0d edges after the reset was synchronized", quad_accept_edge[first] - core_up_edge));
    end
    if (rise_edge != quad_accept_edge[first] + REISSUE_LATENCY - 1 || quad_transfer_edge[first] != quad_accept_edge[first] + REISSUE_LATENCY) begin
      fail($sformatf("first quad after the reset offered from edge %0d and sent at edge %0d after its acceptance, expected %0d and %0d",
                     rise_edge - quad_accept_edge[first], quad_transfer_edge[first] - quad_accept_edge[first], REISSUE_LATENCY - 1,
                     REISSUE_LATENCY));
    end
    wait_idle();
    check_idle_registers($sformatf("after the %0d-cycle reset", cycles));
  endtask

  task automatic test_regw_reset();
    note("regw_reset: tile clear");
    run_tile(OP_CLEAR, next_clear_color());
    shader_delay_min = 2;
    shader_delay_max = 12;
    pipe_on = 1'b1;
    /* verilator unroll_disable */
    for (int stalled = 1; stalled >= 0; stalled--) begin
      regw_reset_trial(1'(stalled), 1, 1'b1);
      regw_reset_trial(1'(stalled), 1, 1'b0);
      regw_reset_trial(1'(stalled), 20, 1'b1);
      regw_reset_trial(1'(stalled), 20, 1'b0);
    end
    note($sformatf("regw_reset: %0d transfers checked against the pipeline model", pipe_checked));
    pipe_on = 1'b0;
    note("regw_reset: tile store");
    run_tile(OP_STORE);
  endtask

  // First quad after a core reset, and free quads right after a one-cycle stall
  task automatic regw_first_check(int first, int release_edge, string what);
    wait_state(first, TRANSFERRED);
    note($sformatf("regw_first: %s accepted %0d edges after rst_n rose, sent %0d edges later with tag %0d", what,
                   quad_accept_edge[first] - release_edge, quad_transfer_edge[first] - quad_accept_edge[first], quad_tag[first]));
    if (quad_accept_edge[first] > core_up_edge + 16) begin
      fail($sformatf("%s taken %0d edges after the reset was synchronized", what, quad_accept_edge[first] - core_up_edge));
    end
    if (quad_transfer_edge[first] != quad_accept_edge[first] + REISSUE_LATENCY) begin
      fail($sformatf("%s sent %0d edges after its acceptance, expected %0d", what, quad_transfer_edge[first] - quad_accept_edge[first],
                     REISSUE_LATENCY));
    end
    wait_idle();
    if (quad_state[first] != ANSWERED) begin
      fail($sformatf("%s was not released by the result with tag %0d", what, quad_tag[first]));
    end
  endtask

  task automatic test_regw_first();
    int first;
    int release_edge;
    int stalled;

    shader_delay_min = 2;
    shader_delay_max = 12;
    ready_mode = READY_HIGH;
    pipe_on = 1'b1;

    // Lanes of an undefined tile are not compared, lanes above the covered samples are
    note("regw_first: core reset, a mask-0 quad offered from the first cycle after it");
    assert_core_reset();
    wait_edges(10);
    first = push_quad(walk_next(), 16'h0000);
    void'(push_quad(walk_next(), 16'h8421));
    push_stream(20, -1, 1'b0);
    release_edge = now;
    release_core_reset_offering();
    regw_first_check(first, release_edge, "mask-0 quad");

    note("regw_first: core reset, a tile clear offered from the first cycle after it, quads right behind");
    assert_core_reset();
    wait_edges(10);
    push_tile(OP_CLEAR, next_clear_color());
    first = push_quad(walk_next(), 16'hFFFF);
    push_stream(20, -1, 1'b0);
    release_edge = now;
    release_core_reset_offering();
    regw_first_check(first, release_edge, "first quad behind the clear");
    check_idle_registers("after the clear and the first quads");

    // An idle pipeline, so the stall before it leaves nothing behind
    note("regw_first: one-cycle regw_ready stall, then a free quad on an idle pipeline");
    ready_script.push_back(-1);
    first = next_quad;
    regw_burst(1, 1);
    if (quad_transfer_edge[first] != quad_accept_edge[first] + REISSUE_LATENCY) begin
      fail($sformatf("free quad accepted the edge after a one-cycle stall on an idle pipeline sent after %0d edges, expected %0d",
                     quad_transfer_edge[first] - quad_accept_edge[first], REISSUE_LATENCY));
    end

    // The stall leaves one quad more in the return buffers until the supply gap drains it
    note("regw_first: one-cycle regw_ready stall in a stream, a free quad accepted right after it");
    first = next_quad;
    stalled = first + 21;
    ready_script.push_back(20);
    ready_script.push_back(-1);
    regw_burst(40, 0, 30, 3);
    note($sformatf("regw_first: quad accepted the edge after the stall sent %0d edges later, the first after the gap %0d edges later",
                   quad_transfer_edge[stalled] - quad_accept_edge[stalled], quad_transfer_edge[first + 30] - quad_accept_edge[first + 30]));
    if (quad_accept_edge[stalled] != quad_accept_edge[first] + 21) begin
      fail("testbench: the quad after the stall was not accepted the edge after it");
    end
    if (quad_transfer_edge[stalled] - quad_accept_edge[stalled] > FREE_LATENCY_LIMIT) begin
      fail($sformatf("free quad accepted right after a one-cycle stall sent after %0d edges, more than %0d",
                     quad_transfer_edge[stalled] - quad_accept_edge[stalled], FREE_LATENCY_LIMIT));
    end
    if (quad_transfer_edge[stalled] != quad_accept_edge[stalled] + REISSUE_LATENCY + 1) begin
      fail($sformatf("free quad accepted right after a one-cycle stall in a stream sent after %0d edges, expected %0d",
                     quad_transfer_edge[stalled] - quad_accept_edge[stalled], REISSUE_LATENCY + 1));
    end
    if (quad_transfer_edge[first + 30] != quad_accept_edge[first + 30] + REISSUE_LATENCY) begin
      fail($sformatf("free quad after the supply gap sent after %0d edges, expected %0d",
                     quad_transfer_edge[first + 30] - quad_accept_edge[first + 30], REISSUE_LATENCY));
    end
    note($sformatf("regw_first: %0d transfers checked against the pipeline model", pipe_checked));
    pipe_on = 1'b0;
    note("regw_first: tile store");
    run_tile(OP_STORE);
  endtask
