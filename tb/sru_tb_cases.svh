// Testbench replay of the model scenarios

  // Scenario files, read from the project root
  localparam int CASE_FILES = 8;
  string case_files [CASE_FILES] = '{
    "tests/cases/model_tile_then_quad.txt",
    "tests/cases/model_bypass_chain.txt",
    "tests/cases/model_fill_offsets.txt",
    "tests/cases/model_fill_write_stage.txt",
    "tests/cases/model_release_allocate.txt",
    "tests/cases/model_bad_results.txt",
    "tests/cases/model_tile_behind_quads.txt",
    "tests/cases/model_store_then_load.txt"
  };

  // Longest scenario, as the model bounds it
  localparam int CASE_EDGE_LIMIT = 4000;

  // Stimulus commands
  localparam int CASE_QUAD = 0;
  localparam int CASE_CLEAR = 1;
  localparam int CASE_LOAD = 2;
  localparam int CASE_STORE = 3;
  localparam int CASE_OPCODE = 4;
  localparam int CASE_RESULT = 5;
  localparam int CASE_REGW_READY = 6;
  localparam int CASE_ST_READY = 7;

  // Expectations
  localparam int EXPECT_ACCEPT = 0;
  localparam int EXPECT_REGW = 1;
  localparam int EXPECT_STORE = 2;
  localparam int EXPECT_ERROR = 3;
  localparam int EXPECT_COUNTS = 4;

  typedef struct {
    int from_edge;
    int command;
    string name;
    string quad;
    int x;
    int y;
    int tag;
    int port;
    logic [15:0] mask;
    logic [31:0] value;
  } case_step_t;

  typedef struct {
    int kind;
    string name;
    int model_edge;
    int tag;
    logic [15:0] mask;
    logic [31:0] context_word;
    logic [511:0] lanes;
    int port;
    int pixel;
    logic [127:0] samples;
    logic [31:0] counts [4];
    string where;
  } case_expect_t;

  case_step_t case_steps [$];
  case_expect_t case_expects [$];
  string case_title = "";
  string case_where = "";
  bit case_parse_ok = 1'b1;
  string case_fields [string];

  // Replay state
  int case_next = 0;
  int case_results [$];
  int case_quad_id [string];
  int case_accept_edge [string];
  string case_tile_name = "";
  logic [511:0] case_regw_data [int];
  logic [5:0] case_regw_tag [int];
  logic [15:0] case_regw_mask [int];
  logic [31:0] case_regw_context [int];
  logic [127:0] case_store_data [string];
  int case_store_edge [string];
  int case_replayed = 0;
  int case_exact_edges = 0;
  int case_order_edges = 0;

  function automatic void case_error(string message);
    case_parse_ok = 1'b0;
    fail($sformatf("%s: %s", case_where, message));
  endfunction

  function automatic bit is_digit(byte character, bit hex);
    return (character >= "0" && character <= "9") ||
           (hex && ((character >= "a" && character <= "f") || (character >= "A" && character <= "F")));
  endfunction

  // Decimal, or hexadecimal with 0x
  function automatic logic [31:0] case_number(string text);
    bit hex;
    int first;
    hex = text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X");
    first = hex ? 2 : 0;
    if (text.len() <= first) begin
      case_error($sformatf("'%s' is not a number", text));
      return '0;
    end
    for (int index = first; index < text.len(); index++) begin
      if (!is_digit(text.getc(index), hex)) begin
        case_error($sformatf("'%s' is not a number", text));
        return '0;
      end
    end
    if (hex) begin
      return 32'(text.substr(2, text.len() - 1).atohex());
    end
    return 32'(text.atoi());
  endfunction

  function automatic string case_text(string key);
    if (!case_fields.exists(key)) begin
      case_error($sformatf("field %s is missing", key));
      return "";
    end
    return case_fields[key];
  endfunction

  function automatic logic [31:0] case_value(string key);
    return case_number(case_text(key));
  endfunction

  // Words of a line, without its comment
  function automatic void case_words(string line, ref string words [$]);
    int start;
    words.delete();
    start = -1;
    for (int index = 0; index <= line.len(); index++) begin
      byte character;
      character = index < line.len() ? line.getc(index) : " ";
      if (character == "#") begin
        character = " ";
        index = line.len();
      end
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (start >= 0) begin
          words.push_back(line.substr(start, index - 1));
        end
        start = -1;
      end else if (start < 0) begin
        start = index;
      end
    end
  endfunction

  // Split key=value fields, checked against the keys the line may carry
  function automatic void case_split_fields(string words [$], int first, string allowed);
    case_fields.delete();
    for (int index = first; index < words.size(); index++) begin
      int equals;
      string key;
      equals = -1;
      for (int position = 0; position < words[index].len(); position++) begin
        if (words[index].getc(position) == "=") begin
          equals = position;
          break;
        end
      end
      if (equals <= 0 || equals == words[index].len() - 1) begin
        case_error($sformatf("'%s' is not a key=value field", words[index]));
        continue;
      end
      key = words[index].substr(0, equals - 1);
      if (!case_listed(key, allowed)) begin
        case_error($sformatf("field %s is not known here", key));
      end
      case_fields[key] = words[index].substr(equals + 1, words[index].len() - 1);
    end
  endfunction

  function automatic bit case_listed(string key, string allowed);
    string words [$];
    case_words(allowed, words);
    foreach (words[index]) begin
      if (words[index] == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Split a list of lanes or samples
  function automatic void case_list(string text, ref logic [31:0] values [$]);
    int start;
    values.delete();
    if (text == "-") begin
      return;
    end
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text.getc(index) == ",") begin
        if (index == start) begin
          case_error($sformatf("empty entry in '%s'", text));
          return;
        end
        values.push_back(case_number(text.substr(start, index - 1)));
        start = index + 1;
      end
    end
  endfunction

  function automatic void case_read_step(string words [$]);
    case_step_t step;
    int position;
    step.from_edge = int'(case_number(words[0]));
    step.name = "";
    step.quad = "";
    step.x = 0;
    step.y = 0;
    step.tag = -1;
    step.port = 0;
    step.mask = '0;
    step.value = '0;
    case (words[1])
      "quad": begin
        case_split_fields(words, 2, "name x y mask context");
        step.command = CASE_QUAD;
        step.name = case_text("name");
        step.x = int'(case_value("x"));
        step.y = int'(case_value("y"));
        step.mask = 16'(case_value("mask"));
        step.value = case_value("context");
        if (step.x > 15 || step.y > 15) begin
          case_error("quad position outside the tile");
        end
      end
      "clear": begin
        case_split_fields(words, 2, "name color");
        step.command = CASE_CLEAR;
        step.name = case_text("name");
        step.value = case_value("color");
      end
      "load": begin
        case_split_fields(words, 2, "name seed");
        step.command = CASE_LOAD;
        step.name = case_text("name");
        step.value = case_value("seed");
      end
      "store": begin
        case_split_fields(words, 2, "name");
        step.command = CASE_STORE;
        step.name = case_text("name");
      end
      "opcode": begin
        case_split_fields(words, 2, "name code");
        step.command = CASE_OPCODE;
        step.name = case_text("name");
        step.value = case_value("code");
        if (step.value < 4 || step.value > 7) begin
          case_error("an opcode line carries an unknown opcode, 4 to 7");
        end
      end
      "result": begin
        case_split_fields(words, 2, "quad tag mask seed");
        step.command = CASE_RESULT;
        if (case_fields.exists("quad") == case_fields.exists("tag")) begin
          case_error("a result names either a quad or a tag");
        end else if (case_fields.exists("quad")) begin
          step.quad = case_text("quad");
          if (!case_quad_named(step.quad)) begin
            case_error($sformatf("result for quad %s, which no earlier line offers", step.quad));
          end
        end else begin
          step.tag = int'(case_value("tag"));
          if (step.tag > 63) begin
            case_error("tag outside 0 to 63");
          end
        end
        step.mask = 16'(case_value("mask"));
        step.value = case_value("seed");
      end
      "regw_ready": begin
        case_split_fields(words, 2, "value");
        step.command = CASE_REGW_READY;
        step.value = case_value("value");
      end
      "st_ready": begin
        case_split_fields(words, 2, "port value");
        step.command = CASE_ST_READY;
        step.port = int'(case_value("port"));
        step.value = case_value("value");
        if (step.port > 3) begin
          case_error("tile port outside 0 to 3");
        end
      end
      default: begin
        case_error($sformatf("unknown command '%s'", words[1]));
        return;
      end
    endcase

    // Keep file order among lines of one edge, as the model does
    position = case_steps.size();
    while (position > 0 && case_steps[position - 1].from_edge > step.from_edge) begin
      position--;
    end
    case_steps.insert(position, step);
  endfunction

  function automatic bit case_quad_named(string name);
    foreach (case_steps[index]) begin
      if (case_steps[index].command == CASE_QUAD && case_steps[index].name == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void case_read_expect(string words [$]);
    case_expect_t expect_line;
    logic [31:0] values [$];
    expect_line.name = "";
    expect_line.model_edge = -1;
    expect_line.tag = -1;
    expect_line.mask = '0;
    expect_line.context_word = '0;
    expect_line.lanes = '0;
    expect_line.port = 0;
    expect_line.pixel = 0;
    expect_line.samples = '0;
    expect_line.where = case_where;
    for (int index = 0; index < 4; index++) begin
      expect_line.counts[index] = '0;
    end
    if (words.size() < 2) begin
      case_error("expect line without a kind");
      return;
    end
    case (words[1])
      "accept": begin
        case_split_fields(words, 2, "name edge");
        expect_line.kind = EXPECT_ACCEPT;
        expect_line.name = case_text("name");
        expect_line.model_edge = int'(case_value("edge"));
      end
      "regw": begin
        case_split_fields(words, 2, "quad edge tag mask context lanes");
        expect_line.kind = EXPECT_REGW;
        expect_line.name = case_text("quad");
        expect_line.model_edge = int'(case_value("edge"));
        expect_line.tag = int'(case_value("tag"));
        expect_line.mask = 16'(case_value("mask"));
        expect_line.context_word = case_value("context");
        case_list(case_text("lanes"), values);
        if (values.size() != popcount16(expect_line.mask)) begin
          case_error($sformatf("%0d lanes for a mask of %0d samples", values.size(), popcount16(expect_line.mask)));
        end
        foreach (values[index]) begin
          if (index < 16) begin
            expect_line.lanes[32*index +: 32] = values[index];
          end
        end
        if (!case_quad_named(expect_line.name)) begin
          case_error($sformatf("regw of quad %s, which no line offers", expect_line.name));
        end
      end
      "store": begin
        case_split_fields(words, 2, "name port pixel samples");
        expect_line.kind = EXPECT_STORE;
        expect_line.name = case_text("name");
        expect_line.port = int'(case_value("port"));
        expect_line.pixel = int'(case_value("pixel"));
        case_list(case_text("samples"), values);
        if (values.size() != 4) begin
          case_error("a stored word has four samples");
        end
        foreach (values[index]) begin
          if (index < 4) begin
            expect_line.samples[32*index +: 32] = values[index];
          end
        end
      end
      "error": begin
        case_split_fields(words, 2, "value");
        expect_line.kind = EXPECT_ERROR;
        expect_line.counts[0] = case_value("value");
      end
      "counts": begin
        case_split_fields(words, 2, "quad result wait tile");
        expect_line.kind = EXPECT_COUNTS;
        expect_line.counts[0] = case_value("quad");
        expect_line.counts[1] = case_value("result");
        expect_line.counts[2] = case_value("wait");
        expect_line.counts[3] = case_value("tile");
      end
      default: begin
        case_error($sformatf("unknown expectation '%s'", words[1]));
        return;
      end
    endcase
    case_expects.push_back(expect_line);
  endfunction

  // Read one scenario file
  function automatic bit case_read(string path);
    int file;
    int line_number;
    string line;
    string words [$];
    case_steps.delete();
    case_expects.delete();
    case_title = "";
    case_parse_ok = 1'b1;
    case_where = path;
    file = $fopen(path, "r");
    if (file == 0) begin
      case_error("cannot open the scenario file");
      return 1'b0;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      case_where = $sformatf("%s:%0d", path, line_number);
      if (case_title == "" && line.len() > 2 && line.getc(0) == "#") begin
        case_title = line.substr(2, line.len() - 1);
        while (case_title.len() > 0 && (case_title.getc(case_title.len() - 1) == "\n" ||
                                        case_title.getc(case_title.len() - 1) == "\r")) begin
          case_title = case_title.substr(0, case_title.len() - 2);
        end
      end
      case_words(line, words);
      if (words.size() == 0) begin
        continue;
      end
      if (words[0] == "expect") begin
        case_read_expect(words);
      end else if (words.size() < 2) begin
        case_error("stimulus line without a command");
      end else begin
        case_read_step(words);
      end
    end
    $fclose(file);
    case_where = path;
    if (case_steps.size() == 0 || case_expects.size() == 0) begin
      case_error("no stimulus or no expectations");
    end
    return case_parse_ok;
  endfunction

  // Apply the lines due for the next edge
  function automatic void case_step();
    int due;
    due = case_base < 0 ? 0 : now + 1 - case_base;
    while (case_next < case_steps.size() && case_steps[case_next].from_edge <= due) begin
      case_apply(case_next);
      case_next++;
    end
  endfunction

  function automatic void case_apply(int step_index);
    case_step_t step;
    intake_item_t item;
    logic [31:0] noise;
    int id;
    step = case_steps[step_index];
    item.gap = 0;
    item.id = -1;
    item.step = step_index;
    item.desc = {urand(RNG_TRAFFIC), urand(RNG_TRAFFIC)};
    case (step.command)
      CASE_QUAD: begin
        id = new_quad(8'({step.y[3:0], step.x[3:0]}), step.mask);
        case_quad_id[step.name] = id;
        case_contexts[step.value] = id;
        noise = item.desc[31:0];
        item.desc = quad_descriptor(id);
        item.desc[3] = noise[3];
        item.desc[31:28] = noise[31:28];
        item.desc[63:32] = step.value;
        item.kind = KIND_QUAD;
        item.id = id;
        intake_queue.push_back(item);
      end
      CASE_CLEAR, CASE_LOAD, CASE_STORE: begin
        item.desc[2:0] = step.command == CASE_CLEAR ? OP_CLEAR : step.command == CASE_LOAD ? OP_LOAD : OP_STORE;
        item.desc[63:32] = step.command == CASE_CLEAR ? step.value : 32'h0;
        item.kind = KIND_TILE;
        if (step.command == CASE_LOAD) begin
          case_load_seeds[loads_pushed] = step.value;
          loads_pushed++;
        end
        intake_queue.push_back(item);
      end
      CASE_OPCODE: begin
        item.desc[2:0] = step.value[2:0];
        item.kind = KIND_UNKNOWN;
        intake_queue.push_back(item);
      end
      CASE_RESULT: case_results.push_back(step_index);
      CASE_REGW_READY: ready_mode = step.value != 0 ? READY_HIGH : READY_LOW;
      default: case_st_ready[step.port] = step.value != 0;
    endcase
  endfunction

  // Results in file order, each for a named quad only after its regw transfer
  function automatic void case_drive_result(bit in_reset);
    if (in_reset) begin
      res_offering = 1'b0;
    end else if (!res_offering && case_results.size() > 0 && case_base >= 0 &&
                 case_steps[case_results[0]].from_edge <= now + 1 - case_base) begin
      case_step_t step;
      int tag;
      step = case_steps[case_results[0]];
      tag = step.tag;
      if (step.quad != "") begin
        tag = -1;
        if (case_quad_id.exists(step.quad) && quad_transfer_edge[case_quad_id[step.quad]] >= 0) begin
          tag = quad_tag[case_quad_id[step.quad]];
        end
      end
      if (tag >= 0) begin
        void'(case_results.pop_front());
        res_offering = 1'b1;
        res_tag <= 6'(tag);
        res_mask <= step.mask;
        for (int lane = 0; lane < 16; lane++) begin
          res_data[32*lane +: 32] <= step.value + 32'(lane);
        end
      end
    end
    res_valid <= res_offering;
    if (!res_offering) begin
      res_tag <= 6'(urand(RNG_SHADER));
      res_mask <= 16'(urand(RNG_SHADER));
      res_data <= urand512(RNG_SHADER);
    end
  endfunction

  // Record observations in edges from edge 0
  function automatic void case_accepted(int step_index);
    case_accept_edge[case_steps[step_index].name] = now - case_base;
    if (case_steps[step_index].command inside {CASE_CLEAR, CASE_LOAD, CASE_STORE}) begin
      case_tile_name = case_steps[step_index].name;
    end
  endfunction

  function automatic void case_regw(int id);
    case_regw_data[id] = regw_data;
    case_regw_tag[id] = regw_tag;
    case_regw_mask[id] = regw_mask;
    case_regw_context[id] = regw_context;
  endfunction

  function automatic void case_store_word(int port, int index, logic [127:0] data);
    string key;
    key = $sformatf("%s/%0d/%0d", case_tile_name, port, index);
    if (!case_store_data.exists(key)) begin
      case_store_data[key] = data;
      case_store_edge[key] = now - case_base;
    end
  endfunction

  function automatic string case_label(case_expect_t expect_line);
    case (expect_line.kind)
      EXPECT_ACCEPT: return $sformatf("accept of %s", expect_line.name);
      EXPECT_REGW: return $sformatf("regw of %s", expect_line.name);
      default: return $sformatf("store %s word %0d on port %0d", expect_line.name, expect_line.pixel, expect_line.port);
    endcase
  endfunction

  // Edge of an expectation in this run, -1 where it was not seen
  function automatic int case_seen_edge(case_expect_t expect_line);
    string key;
    case (expect_line.kind)
      EXPECT_ACCEPT: return case_accept_edge.exists(expect_line.name) ? case_accept_edge[expect_line.name] : -1;
      EXPECT_REGW: begin
        if (!case_quad_id.exists(expect_line.name) || quad_transfer_edge[case_quad_id[expect_line.name]] < 0) begin
          return -1;
        end
        return quad_transfer_edge[case_quad_id[expect_line.name]] - case_base;
      end
      EXPECT_STORE: begin
        key = $sformatf("%s/%0d/%0d", expect_line.name, expect_line.port, expect_line.pixel);
        return case_store_edge.exists(key) ? case_store_edge[key] : -1;
      end
      default: return -1;
    endcase
  endfunction

  function automatic void case_check_transfer(case_expect_t expect_line, int id);
    logic [511:0] lanes;
    lanes = case_regw_data[id];
    if (int'(case_regw_tag[id]) != expect_line.tag || case_regw_mask[id] != expect_line.mask ||
        case_regw_context[id] != expect_line.context_word) begin
      fail($sformatf("%s: regw of %s with tag %0d mask %04x context %08x, expected tag %0d mask %04x context %08x",
                     expect_line.where, expect_line.name, case_regw_tag[id], case_regw_mask[id], case_regw_context[id],
                     expect_line.tag, expect_line.mask, expect_line.context_word));
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (lanes[32*lane +: 32] != expect_line.lanes[32*lane +: 32]) begin
        fail($sformatf("%s: regw of %s lane %0d is %08x, expected %08x", expect_line.where, expect_line.name, lane,
                       lanes[32*lane +: 32], expect_line.lanes[32*lane +: 32]));
        break;
      end
    end
  endfunction

  function automatic void case_check_store(case_expect_t expect_line);
    string key;
    key = $sformatf("%s/%0d/%0d", expect_line.name, expect_line.port, expect_line.pixel);
    if (!case_store_data.exists(key)) begin
      fail($sformatf("%s: %s never taken", expect_line.where, case_label(expect_line)));
    end else if (case_store_data[key] != expect_line.samples) begin
      fail($sformatf("%s: %s is %032x, expected %032x", expect_line.where, case_label(expect_line), case_store_data[key],
                     expect_line.samples));
    end
  endfunction

  // The model's order, where the interface fixes one
  function automatic bit case_ordered(case_expect_t first, case_expect_t second);
    if (first.kind == EXPECT_STORE && second.kind == EXPECT_STORE) begin
      return 1'b0;
    end
    if (first.model_edge >= 0 && first.model_edge == second.model_edge) begin
      return 1'b0;
    end
    if (first.kind == EXPECT_REGW && second.kind == EXPECT_REGW) begin
      int one;
      int other;
      one = case_quad_id[first.name];
      other = case_quad_id[second.name];
      return quad_pos[one] == quad_pos[other] && (quad_mask[one] & quad_mask[other]) != '0;
    end
    return 1'b1;
  endfunction

  // Check edges against the model
  function automatic void case_check_edges();
    int seen [$];
    foreach (case_expects[index]) begin
      seen.push_back(case_seen_edge(case_expects[index]));
    end

    // A free quad reaches regw 9 edges after acceptance
    foreach (case_expects[index]) begin
      int id;
      if (case_expects[index].kind != EXPECT_REGW || seen[index] < 0) begin
        continue;
      end
      id = case_quad_id[case_expects[index].name];
      foreach (case_expects[other]) begin
        if (case_expects[other].kind == EXPECT_ACCEPT && case_expects[other].name == case_expects[index].name &&
            case_expects[index].model_edge - case_expects[other].model_edge == REISSUE_LATENCY && quad_free[id]) begin
          case_exact_edges++;
          if (quad_transfer_edge[id] - quad_accept_edge[id] != REISSUE_LATENCY) begin
            fail($sformatf("%s: free quad %s reached regw %0d edges after acceptance, expected %0d", case_expects[index].where,
                           case_expects[index].name, quad_transfer_edge[id] - quad_accept_edge[id], REISSUE_LATENCY));
          end
        end
      end
    end

    // No pair in reverse order
    foreach (case_expects[first]) begin
      if (seen[first] < 0) begin
        continue;
      end
      for (int second = first + 1; second < case_expects.size(); second++) begin
        if (seen[second] < 0 || !case_ordered(case_expects[first], case_expects[second])) begin
          continue;
        end
        case_order_edges++;
        if (seen[first] > seen[second]) begin
          fail($sformatf("%s at edge %0d came after %s at edge %0d, the model's order reversed", case_label(case_expects[first]),
                         seen[first], case_label(case_expects[second]), seen[second]));
        end
      end
    end

    // Edges that differ from the model's
    foreach (case_expects[index]) begin
      if (seen[index] >= 0 && case_expects[index].model_edge >= 0 && seen[index] != case_expects[index].model_edge) begin
        note($sformatf("cases: %s at edge %0d, the model's at %0d", case_label(case_expects[index]), seen[index],
                       case_expects[index].model_edge));
      end
    end
  endfunction

  task automatic case_check_registers(case_expect_t expect_line);
    if (expect_line.kind == EXPECT_ERROR) begin
      apb_expect(ADDR_ERROR, expect_line.counts[0], 32'h7, $sformatf("%s: ERROR", expect_line.where));
    end else begin
      apb_expect(ADDR_QUAD_COUNT, expect_line.counts[0], '1, $sformatf("%s: QUAD_COUNT", expect_line.where));
      apb_expect(ADDR_RESULT_COUNT, expect_line.counts[1], '1, $sformatf("%s: RESULT_COUNT", expect_line.where));
      apb_expect(ADDR_WAIT_COUNT, expect_line.counts[2], '1, $sformatf("%s: WAIT_COUNT", expect_line.where));
      apb_expect(ADDR_TILE_COUNT, expect_line.counts[3], '1, $sformatf("%s: TILE_COUNT", expect_line.where));
    end
  endtask

  // Replay one scenario from a core reset
  task automatic case_replay(string path);
    int start;
    int errors_before;
    errors_before = error_count;
    note($sformatf("cases: %s, %s", path, case_title));

    // Start clear of a counting window, because a core reset that overlaps one opens another and the scenario counts every event
    wait_count_settled();
    assert_core_reset();

    // Forget the previous scenario
    case_contexts.delete();
    case_quad_id.delete();
    case_accept_edge.delete();
    case_regw_data.delete();
    case_regw_tag.delete();
    case_regw_mask.delete();
    case_regw_context.delete();
    case_store_data.delete();
    case_store_edge.delete();
    case_results.delete();
    case_next = 0;
    case_base = -1;
    case_tile_name = "";
    case_st_ready = '1;
    ready_mode = READY_HIGH;
    store_ready_mode = STORE_READY_SCRIPT;
    load_gap_percent = 0;
    case_active = 1'b1;
    wait_edges(8);
    release_core_reset();

    // Run until every line has been applied and the block is quiet
    start = now;
    while (case_next < case_steps.size() || case_results.size() > 0 || !bench_idle()) begin
      @(negedge clk);
      if (now - start > CASE_EDGE_LIMIT) begin
        fail($sformatf("cases: %s did not finish within %0d edges, %0d lines applied, %0d results waiting", path, CASE_EDGE_LIMIT,
                       case_next, case_results.size()));
        dump_state();
        break;
      end
    end
    wait_edges(40);

    // Transfers and stored words
    /* verilator unroll_disable */
    foreach (case_expects[index]) begin
      case (case_expects[index].kind)
        EXPECT_ACCEPT: begin
          if (!case_accept_edge.exists(case_expects[index].name)) begin
            fail($sformatf("%s: %s never taken", case_expects[index].where, case_expects[index].name));
          end
        end
        EXPECT_REGW: begin
          if (case_seen_edge(case_expects[index]) < 0) begin
            fail($sformatf("%s: quad %s never reached regw", case_expects[index].where, case_expects[index].name));
          end else begin
            case_check_transfer(case_expects[index], case_quad_id[case_expects[index].name]);
          end
        end
        EXPECT_STORE: case_check_store(case_expects[index]);
        default: case_check_registers(case_expects[index]);
      endcase
    end
    case_check_edges();
    check_idle_registers(path);
    case_active = 1'b0;
    store_ready_mode = STORE_READY_HIGH;
    case_replayed++;
    note($sformatf("cases: %s %s, %0d expectations", path, error_count == errors_before ? "matches" : "fails",
                   case_expects.size()));
  endtask

  task automatic test_cases();
    /* verilator unroll_disable */
    foreach (case_files[index]) begin
      if (case_read(case_files[index])) begin
        case_replay(case_files[index]);
      end
    end
    note($sformatf("cases: %0d of %0d scenarios replayed, %0d free-quad edges checked exactly, %0d pairs checked for order",
                   case_replayed, CASE_FILES, case_exact_edges, case_order_edges));
    if (case_replayed != CASE_FILES) begin
      fail($sformatf("only %0d of %0d scenarios replayed", case_replayed, CASE_FILES));
    end
  endtask
