// Testbench monitor on the core clock

  // Payloads held by the block while its valid waits for ready
  bit regw_hold = 1'b0;
  logic [511:0] regw_data_held = '0;
  logic [15:0] regw_mask_held = '0;
  logic [5:0] regw_tag_held = '0;
  logic [31:0] regw_context_held = '0;
  bit [3:0] st_hold = '0;
  logic [127:0] st_data_held [4];
  int held_history [3];
  int waiting_seen_edge = -1000;
  int backlog_seen_edge = -1000;
  int free_backlog_edge = -1000;

  initial begin
    for (int port = 0; port < 4; port++) begin
      st_data_held[port] = '0;
    end
    for (int index = 0; index < 3; index++) begin
      held_history[index] = 0;
    end
  end

  // Every ready and valid output is low in reset
  function automatic void check_outputs_quiet(string when);
    if (quad_ready || res_ready || ld_ready != '0 || regw_valid || st_valid != '0) begin
      fail($sformatf("%s: quad_ready %b res_ready %b tile ld_ready %b regw_valid %b tile st_valid %b, expected all low",
                     when, quad_ready, res_ready, ld_ready, regw_valid, st_valid));
    end
  endfunction

  // One transfer an edge to the shader, free quads first
  function automatic bit ideal_backlog();
    return (ideal_free.size() > 0 && quad_ready_edge[ideal_free[0]] + REISSUE_LATENCY <= now) ||
           (ideal_woken.size() > 0 && quad_ready_edge[ideal_woken[0]] + REISSUE_LATENCY <= now);
  endfunction

  function automatic bit free_backlog();
    return ideal_free.size() > 0 && quad_ready_edge[ideal_free[0]] + REISSUE_LATENCY <= now;
  endfunction

  function automatic void ideal_step();
    int pick;
    bit picked_free;
    pick = -1;
    picked_free = 1'b0;
    if (regw_ready) begin
      if (free_backlog()) begin
        pick = ideal_free.pop_front();
        picked_free = 1'b1;
      end else if (ideal_woken.size() > 0 && quad_ready_edge[ideal_woken[0]] + REISSUE_LATENCY <= now) begin
        pick = ideal_woken.pop_front();
      end
    end

    // Woken quads passed over only for new free quads are still in the table, not ahead of this one.
    // Those passed over during a backlog of free quads may have slipped into the pipeline ahead of it.
    if (pick >= 0) begin
      quad_ideal_edge[pick] = now;
      if (picked_free) begin
        quad_ideal_clean[pick] = !free_backlog() &&
                                 !(ideal_woken.size() > 0 && quad_ready_edge[ideal_woken[0]] + REISSUE_LATENCY <= free_backlog_edge);
      end else begin
        quad_ideal_clean[pick] = !ideal_backlog();
      end
    end
    if (free_backlog()) begin
      free_backlog_edge = now;
    end
    if (ideal_backlog()) begin
      backlog_seen_edge = now;
    end
  endfunction

  // Colors and lanes of one regw transfer
  function automatic void check_regw_data(int id);
    int pos;
    int lane;
    int mismatches;
    string first;
    pos = int'(quad_pos[id]);
    lane = 0;
    mismatches = 0;
    first = "";
    for (int sample = 0; sample < 16; sample++) begin
      if (quad_mask[id][sample]) begin
        if (tile_defined[pos][sample] && regw_data[32*lane +: 32] != tile_color[pos][sample]) begin
          if (mismatches == 0) begin
            first = $sformatf("lane %0d (pixel %0d sample %0d) is %08x, expected %08x", lane, sample / 4, sample % 4,
                              regw_data[32*lane +: 32], tile_color[pos][sample]);
          end
          mismatches++;
        end
        lane++;
      end
    end
    for (int unused = lane; unused < 16; unused++) begin
      if (regw_data[32*unused +: 32] != '0) begin
        if (mismatches == 0) begin
          first = $sformatf("lane %0d above the %0d covered samples is %08x, expected 0", unused, lane, regw_data[32*unused +: 32]);
        end
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("quad %0d at position %02x mask %04x: %0d wrong lanes, first %s", id, quad_pos[id], quad_mask[id], mismatches, first));
    end
  endfunction

  // Issue, return buffers and router for streams of free quads
  localparam int RETURN_CREDITS = 8;
  localparam int ROUTER_SLOTS = 5;
  // A credit serves an issue three edges after its pop, as the Return-buffer credits section gives the loop
  localparam int CREDIT_RETURN_EDGES = 3;

  typedef struct {
    int id;
    int due;
    int issued;
  } pipe_item_t;

  bit pipe_on = 1'b0;
  pipe_item_t pipe_fresh [$];
  pipe_item_t pipe_buffer [$];
  pipe_item_t pipe_router [$];
  pipe_item_t pipe_word [2];
  bit [1:0] pipe_word_full = '0;
  int pipe_select = 0;
  int pipe_credits = RETURN_CREDITS;
  int pipe_credit_edges [$];
  int pipe_deferred = 0;
  int pipe_deferred_edge [int];
  int pipe_checked = 0;
  int pipe_deferred_total = 0;

  // Edges with regw_valid low after a core reset
  bit regw_quiet = 1'b0;
  int regw_quiet_until = 1000000;

  function automatic void pipe_clear();
    pipe_fresh.delete();
    pipe_buffer.delete();
    pipe_router.delete();
    pipe_word_full = '0;
    pipe_select = 0;
    pipe_credits = RETURN_CREDITS;
    pipe_credit_edges.delete();
    pipe_deferred = 0;
    pipe_deferred_edge.delete();
  endfunction

  // A free quad accepted at this edge can issue two edges later
  function automatic void pipe_accept(int id);
    pipe_item_t item;
    if (!pipe_on) begin
      return;
    end
    if (!quad_free[id]) begin
      fail($sformatf("testbench: quad %0d waits for a predecessor while the regw pipeline model runs", id));
      return;
    end
    item.id = id;
    item.due = now + 2;
    item.issued = -1;
    pipe_fresh.push_back(item);
  endfunction

  function automatic void pipe_dump();
    $display("sru_tb: regw model at edge %0d: words full %b, select %0d, %0d more in the router, %0d in the return buffers, %0d credits, %0d fresh, %0d deferred",
             now, pipe_word_full, pipe_select, pipe_router.size(), pipe_buffer.size(), pipe_credits, pipe_fresh.size(), pipe_deferred);
  endfunction

  // The quad sent must be the one due, or any quad deferred before a slot given to ready entries
  function automatic void pipe_check_quad(pipe_item_t item);
    int id;
    id = context_quad(regw_context);
    pipe_checked++;
    if (item.id >= 0) begin
      if (id != item.id) begin
        fail($sformatf("regw sent quad %0d where quad %0d (accepted at edge %0d) was next in issue order", id, item.id,
                       quad_accept_edge[item.id]));
      end
    end else if (id < 0 || !pipe_deferred_edge.exists(id) || pipe_deferred_edge[id] >= item.issued) begin
      fail($sformatf("regw sent quad %0d in a slot issued at edge %0d to a quad that lacked a credit, and it is not one of those",
                     id, item.issued));
    end else begin
      pipe_deferred_edge.delete(id);
    end
  endfunction

  function automatic void pipe_step();
    bit transfer;
    pipe_item_t item;
    bit issue;
    int target;
    if (!pipe_on) begin
      return;
    end

    // Compare the offer with the model
    if (regw_valid !== pipe_word_full[pipe_select]) begin
      fail($sformatf("regw_valid %b with regw_ready %b, the pipeline model expects %b", regw_valid, regw_ready,
                     pipe_word_full[pipe_select]));
      pipe_dump();
      note("regw pipeline model stopped after its first mismatch");
      pipe_on = 1'b0;
      return;
    end
    transfer = pipe_word_full[pipe_select] && regw_ready;
    if (transfer) begin
      pipe_check_quad(pipe_word[pipe_select]);
    end

    // Fill a word from the flags before this edge, with the queue head or the incoming quad
    target = -1;
    if (pipe_word_full == 2'b00) begin
      target = pipe_select;
    end else if (!pipe_word_full[1 - pipe_select]) begin
      target = 1 - pipe_select;
    end
    if (target >= 0 && pipe_router.size() > 0 && pipe_router[0].due <= now) begin
      pipe_word[target] = pipe_router.pop_front();
      pipe_word_full[target] = 1'b1;
    end

    // Empty the offered word and flip the select
    if (transfer) begin
      pipe_word_full[pipe_select] = 1'b0;
      pipe_select = 1 - pipe_select;
    end

    // Take back returned credits
    while (pipe_credit_edges.size() > 0 && pipe_credit_edges[0] <= now) begin
      void'(pipe_credit_edges.pop_front());
      pipe_credits++;
    end

    // Pop while fewer than five quads are popped and not yet transferred, this edge's transfer deducted
    if (pipe_buffer.size() > 0 && pipe_buffer[0].due <= now &&
        pipe_router.size() + int'(pipe_word_full[0]) + int'(pipe_word_full[1]) < ROUTER_SLOTS) begin
      item = pipe_buffer.pop_front();
      item.due = now + 4;
      pipe_router.push_back(item);
      pipe_credit_edges.push_back(now + CREDIT_RETURN_EDGES);
    end

    // Issue a new free quad first, else a deferred one
    issue = 1'b0;
    if (pipe_credits > 0) begin
      if (pipe_fresh.size() > 0 && pipe_fresh[0].due == now) begin
        item = pipe_fresh.pop_front();
        issue = 1'b1;
      end else if (pipe_deferred > 0) begin
        item.id = -1;
        pipe_deferred--;
        issue = 1'b1;
      end
    end
    if (issue) begin
      item.issued = now;
      item.due = now + 2;
      pipe_buffer.push_back(item);
      pipe_credits--;
    end

    // Free quads left without a credit become ready entries
    while (pipe_fresh.size() > 0 && pipe_fresh[0].due <= now) begin
      item = pipe_fresh.pop_front();
      pipe_deferred_edge[item.id] = now;
      pipe_deferred++;
      pipe_deferred_total++;
    end
  endfunction

  // A word offered without a transfer belongs to a quad that the block holds
  function automatic void check_regw_offer();
    int id;
    id = context_quad(regw_context);
    if (id < 0) begin
      fail($sformatf("regw offers context %08x, which belongs to no accepted quad", regw_context));
    end else if (quad_state[id] == DROPPED) begin
      fail($sformatf("regw offers quad %0d, which a core reset dropped", id));
    end else if (quad_state[id] == QUEUED) begin
      fail($sformatf("regw offers quad %0d, which is not accepted yet", id));
    end else if (quad_state[id] != ACCEPTED) begin
      fail($sformatf("regw offers quad %0d, which was sent already", id));
    end else if (regw_mask != quad_mask[id]) begin
      fail($sformatf("regw offers quad %0d with mask %04x, descriptor mask %04x", id, regw_mask, quad_mask[id]));
    end
  endfunction

  // regw_valid must not rise after a core reset before a new quad can reach the regw register
  always @(posedge regw_valid) begin
    if (regw_quiet && !rst_n) begin
      fail("regw_valid rose during a core reset");
    end else if (regw_quiet && regw_quiet_until == 1000000) begin
      fail("regw_valid rose after a core reset with no quad accepted since");
    end else if (regw_quiet && now < regw_quiet_until) begin
      fail($sformatf("regw_valid rose %0d edges before the first quad accepted after a core reset could reach it", regw_quiet_until - now));
    end
  end

  function automatic void regw_transfer();
    int id;
    int pos;
    int tag;
    int accepted;
    id = context_quad(regw_context);
    if (id < 0) begin
      fail($sformatf("regw transfer with context %08x, which belongs to no accepted quad", regw_context));
      return;
    end
    if (quad_state[id] != ACCEPTED) begin
      fail($sformatf("regw transfer of quad %0d, which is %s", id,
                     quad_state[id] == QUEUED ? "not accepted yet" :
                     quad_state[id] == DROPPED ? "dropped by a core reset" : "transferred already"));
      return;
    end
    checked_transfers++;
    last_event_edge = now;
    pos = int'(quad_pos[id]);
    accepted = quad_accept_edge[id];
    if (regw_mask != quad_mask[id]) begin
      fail($sformatf("quad %0d: regw_mask %04x, descriptor mask %04x", id, regw_mask, quad_mask[id]));
    end

    // Tag is a free entry
    tag = int'(regw_tag);
    if (tag >= TABLE_DEPTH) begin
      fail($sformatf("quad %0d sent with tag %0d, outside 0 to %0d", id, tag, TABLE_DEPTH - 1));
    end
    if (tag_owner[tag] >= 0) begin
      fail($sformatf("quad %0d sent with tag %0d while quad %0d still holds it", id, tag, tag_owner[tag]));
    end else if (tag_result_edge[tag] >= accepted) begin
      fail($sformatf("quad %0d accepted at edge %0d got tag %0d, whose previous quad was released only after edge %0d",
                     id, accepted, tag, tag_result_edge[tag]));
    end

    // Every earlier colliding quad has written back
    foreach (position_quads[pos][index]) begin
      int other;
      other = position_quads[pos][index];
      if (other == id) begin
        break;
      end
      if ((quad_mask[other] & quad_mask[id]) == '0) begin
        continue;
      end
      if (quad_state[other] != ANSWERED || quad_result_edge[other] >= now) begin
        fail($sformatf("quad %0d (position %02x mask %04x) reached regw before the result of earlier quad %0d (mask %04x) was taken",
                       id, quad_pos[id], quad_mask[id], other, quad_mask[other]));
      end
    end

    check_regw_data(id);

    quad_state[id] = TRANSFERRED;
    quad_transfer_edge[id] = now;
    quad_tag[id] = tag;
    tag_owner[tag] = id;
    if (case_active) begin
      case_regw(id);
    end
    schedule_result(id, now);
    if (trace) begin
      note($sformatf("regw quad %0d tag %0d latency %0d", id, tag, now - accepted));
    end

    // Latency rules
    if (quad_free[id]) begin
      int latency;
      latency = now - accepted;
      if (regw_ready_high_since <= accepted - 16) begin
        free_latency_samples++;
        if (latency > free_latency_max) begin
          free_latency_max = latency;
        end
      end
      if (quad_ideal_edge[id] == accepted + REISSUE_LATENCY && quad_ideal_clean[id] && regw_ready_high_since <= accepted - 16) begin
        free_latency_checked++;
        if (latency > FREE_LATENCY_LIMIT) begin
          fail($sformatf("free quad %0d reached regw %0d edges after acceptance, more than %0d", id, latency, FREE_LATENCY_LIMIT));
        end
      end
    end else if (quad_ready_edge[id] >= 0) begin
      int released;
      released = quad_ready_edge[id];
      if (now < released + REISSUE_LATENCY) begin
        fail($sformatf("waiting quad %0d reached regw %0d edges after its last predecessor's result, sooner than %0d",
                       id, now - released, REISSUE_LATENCY));
      end
      if (quad_ideal_edge[id] == released + REISSUE_LATENCY && quad_ideal_clean[id] && regw_ready_high_since <= released - 16) begin
        reissue_checked++;
        if (now != released + REISSUE_LATENCY) begin
          fail($sformatf("waiting quad %0d reached regw %0d edges after its last predecessor's result, expected exactly %0d with nothing else to issue",
                         id, now - released, REISSUE_LATENCY));
        end
      end
    end
  endfunction

  function automatic void check_regw();
    if (regw_hold) begin
      if (!regw_valid) begin
        fail("regw_valid dropped before the shader took the quad");
      end else if (regw_data != regw_data_held || regw_mask != regw_mask_held || regw_tag != regw_tag_held ||
                   regw_context != regw_context_held) begin
        fail("regw payload changed while regw_valid waited for regw_ready");
      end
    end
    if (regw_valid && !regw_ready && !regw_hold) begin
      check_regw_offer();
    end
    if (regw_valid && regw_ready) begin
      regw_transfer();
    end
    regw_hold = regw_valid && !regw_ready;
    regw_data_held = regw_data;
    regw_mask_held = regw_mask;
    regw_tag_held = regw_tag;
    regw_context_held = regw_context;
  endfunction

  function automatic void check_result();
    if (res_valid && res_ready) begin
      model_result(res_tag, res_mask, res_data, now);
      res_offering = 1'b0;
      last_event_edge = now;
    end
  endfunction

  function automatic string tile_name(logic [2:0] op);
    case (op)
      OP_CLEAR: return "clear";
      OP_LOAD: return "load";
      default: return "store";
    endcase
  endfunction

  function automatic void tile_accept(logic [2:0] op, logic [31:0] color);
    tile_active = 1'b1;
    tile_op = op;
    tile_clear_color = color;
    tile_accept_edge = now;
    tile_first_word_edge = -1;
    for (int port = 0; port < 4; port++) begin
      st_count[port] = 0;
    end
    if (count_sure()) begin
      count_tiles_min++;
    end
    if (count_possible()) begin
      count_tiles_max++;
    end
    note($sformatf("tile %s accepted, %0d quads still to write back", tile_name(op), live_quads.size()));
  endfunction

  function automatic void check_accept();
    intake_item_t item;
    if (!(quad_valid && quad_ready)) begin
      return;
    end
    item = intake_offer;
    intake_offering = 1'b0;
    last_event_edge = now;
    if (tile_active) begin
      fail($sformatf("descriptor accepted while a tile command accepted at edge %0d waits or runs", tile_accept_edge));
    end else if (now <= tile_finish_edge) begin
      fail($sformatf("descriptor accepted at the edge the tile command finished (%0d)", tile_finish_edge));
    end
    case (item.kind)
      KIND_QUAD: begin
        model_accept_quad(item.id, now);
        pipe_accept(item.id);
        if (regw_quiet && regw_quiet_until == 1000000) begin
          regw_quiet_until = now + REISSUE_LATENCY - 1;
        end
      end
      KIND_TILE: tile_accept(item.desc[2:0], item.desc[63:32]);
      default: begin
        error_expected[FLAG_UNKNOWN_OPCODE] = 1'b1;
        if (trace) begin
          note($sformatf("unknown opcode %0d accepted", item.desc[2:0]));
        end
      end
    endcase
    if (item.step >= 0) begin
      case_accepted(item.step);
    end
  endfunction

  // Tile port words and command progress
  function automatic void check_tile_ports();
    bit may_run;
    may_run = tile_active && live_quads.size() == 0 && last_result_edge < now;
    for (int port = 0; port < 4; port++) begin
      if (ld_ready[port] && !(tile_active && tile_op == OP_LOAD && live_quads.size() == 0)) begin
        fail($sformatf("tile%0d_ld_ready high with no tile load running", port));
      end
      if (ld_valid[port] && ld_ready[port]) begin
        last_event_edge = now;
        if (!(may_run && tile_op == OP_LOAD)) begin
          fail($sformatf("tile%0d load word taken with no tile load running after the last write", port));
        end else if (ld_count[port] >= TILE_PIXELS) begin
          fail($sformatf("tile%0d load word taken beyond the 256th", port));
        end else begin
          if (tile_first_word_edge < 0) begin
            tile_first_word_edge = now;
          end
          for (int sample = 0; sample < 4; sample++) begin
            tile_color[ld_count[port]][4*port + sample] = ld_data[port][32*sample +: 32];
            tile_defined[ld_count[port]][4*port + sample] = 1'b1;
          end
          ld_count[port]++;
        end
        load_word_taken(port);
      end

      if (st_hold[port]) begin
        if (!st_valid[port]) begin
          fail($sformatf("tile%0d_st_valid dropped before the word was taken", port));
        end else if (st_data[port] != st_data_held[port]) begin
          fail($sformatf("tile%0d_st_data changed while st_valid waited for st_ready", port));
        end
      end
      if (st_valid[port]) begin
        if (tile_first_word_edge < 0) begin
          tile_first_word_edge = now;
        end
        if (!(may_run && tile_op == OP_STORE)) begin
          fail($sformatf("tile%0d_st_valid high with no tile store running after the last write", port));
        end else if (st_count[port] >= TILE_PIXELS) begin
          fail($sformatf("tile%0d_st_valid high after the 256th word", port));
        end else if (st_ready[port]) begin
          int index;
          index = st_count[port];
          last_event_edge = now;
          checked_store_words++;
          if (case_active) begin
            case_store_word(port, index, st_data[port]);
          end
          for (int sample = 0; sample < 4; sample++) begin
            if (tile_defined[index][4*port + sample] && st_data[port][32*sample +: 32] != tile_color[index][4*port + sample]) begin
              fail($sformatf("tile%0d store word %0d sample %0d is %08x, expected %08x", port, index, sample,
                             st_data[port][32*sample +: 32], tile_color[index][4*port + sample]));
            end
          end
          st_count[port]++;
        end
      end
      st_hold[port] = st_valid[port] && !st_ready[port];
      st_data_held[port] = st_data[port];
    end

    // Finish a clear once the earlier quads are written, a load or store after its last word
    if (tile_active && tile_op == OP_CLEAR && live_quads.size() == 0) begin
      model_clear(tile_clear_color);
      tile_active = 1'b0;
      tile_finish_edge = now;
      note($sformatf("tile clear to %08x takes effect", tile_clear_color));
    end
    if (tile_active && tile_op == OP_LOAD && ld_count[0] == TILE_PIXELS && ld_count[1] == TILE_PIXELS &&
        ld_count[2] == TILE_PIXELS && ld_count[3] == TILE_PIXELS) begin
      tile_active = 1'b0;
      tile_finish_edge = now;
      load_serving++;
      for (int port = 0; port < 4; port++) begin
        ld_count[port] = 0;
      end
      note($sformatf("tile load finished, %0d edges after acceptance", now - tile_accept_edge));
    end
    if (tile_active && tile_op == OP_STORE && st_count[0] == TILE_PIXELS && st_count[1] == TILE_PIXELS &&
        st_count[2] == TILE_PIXELS && st_count[3] == TILE_PIXELS) begin
      tile_active = 1'b0;
      tile_finish_edge = now;
      note($sformatf("tile store finished, %0d edges after acceptance", now - tile_accept_edge));
    end
  endfunction

  // Ready outputs that the interface description fixes
  function automatic void check_ready_rules();
    bit res_must;
    int held_recent;
    if (now < core_up_edge + 4) begin
      return;
    end

    res_must = tile_active ? live_quads.size() > 0 : now > tile_finish_edge + 16;
    if (res_must && !res_ready) begin
      fail(tile_active ? "res_ready low while a tile command still waits for earlier results"
                       : "res_ready low with the core out of reset and no tile command running");
    end
    if (tile_active && tile_first_word_edge >= 0 && now >= tile_first_word_edge + 2 && res_ready) begin
      fail($sformatf("res_ready high while a tile %s runs", tile_name(tile_op)));
    end

    foreach (live_quads[index]) begin
      if (!quad_free[live_quads[index]] && quad_state[live_quads[index]] == ACCEPTED) begin
        waiting_seen_edge = now;
      end
    end
    held_recent = held;
    for (int index = 0; index < 3; index++) begin
      if (held_history[index] > held_recent) begin
        held_recent = held_history[index];
      end
    end
    held_history[2] = held_history[1];
    held_history[1] = held_history[0];
    held_history[0] = held;
    // Ready quads left behind a stall count as waiting too, so a backlog excuses a low quad_ready
    if (!quad_ready && !tile_active && now > tile_finish_edge + 16 && held_recent <= TABLE_DEPTH - 3 && now > waiting_seen_edge + 2 &&
        now > backlog_seen_edge + 12) begin
      fail($sformatf("quad_ready low with %0d quads held, no tile command and no waiting quad", held));
    end

    // No idle shader cycle while a quad has long been ready to go
    if (regw_ready && !regw_valid) begin
      foreach (live_quads[index]) begin
        int id;
        id = live_quads[index];
        if (quad_state[id] == ACCEPTED && quad_ready_edge[id] >= 0 && now >= quad_ready_edge[id] + FREE_LATENCY_LIMIT + 2) begin
          fail($sformatf("regw idle with regw_ready high while quad %0d has been ready to issue since edge %0d", id, quad_ready_edge[id]));
          break;
        end
      end
    end
  endfunction

  // Work outstanding with nothing moving
  function automatic void check_progress();
    if (!bench_idle() && now - last_event_edge > 3000) begin
      fail("no transfer for 3000 edges while work is outstanding");
      dump_state();
      $display("BENCH FAIL %0d errors in run %s", error_count, run_name);
      $finish;
    end
  endfunction

  // Sample, check and drive at every rising edge of clk
  always @(posedge clk) begin
    bit in_reset;
    now++;
    in_reset = 1'b1;
    if (!regw_ready) begin
      regw_ready_high_since = now + 1;
    end
    if (regw_quiet && now >= regw_quiet_until) begin
      regw_quiet = 1'b0;
    end
    if (!rst_n) begin
      pipe_clear();
      core_up = 1'b0;
      core_release_edges = 0;
      core_reset_edges++;
      if (core_reset_edges >= 3 || core_resets > 0) begin
        check_outputs_quiet("core reset asserted");
      end
    end else if (!core_up) begin
      core_release_edges++;
      check_outputs_quiet($sformatf("edge %0d after the core reset was released", core_release_edges));
      if (core_release_edges >= 2) begin
        core_up = 1'b1;
        core_up_edge = now;
        in_reset = 1'b0;
      end
    end else begin
      in_reset = 1'b0;
      held -= released_next;
      released_next = 0;

      // Scenario edge 0 is the first edge out of reset with quad_ready high
      if (case_active && case_base < 0 && quad_ready) begin
        case_base = now;
      end
      ideal_step();
      pipe_step();
      check_regw();
      check_result();
      check_accept();
      check_tile_ports();
      check_ready_rules();
      check_progress();
    end
    if (in_reset) begin
      regw_hold = 1'b0;
      st_hold = '0;
    end else if (case_active) begin
      case_step();
    end

    drive_intake(in_reset);
    drive_shader(in_reset, now);
    drive_regw_ready();
    drive_load(in_reset);
    drive_store_ready();
  end
