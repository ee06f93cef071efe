// Testbench APB3 master and monitor

  localparam int APB_CORE_WAIT_LIMIT = 12;
  localparam int APB_WAIT_LIMIT = 64;

  // How the master judges a completed access
  localparam int APB_CHECKED = 0;
  localparam int APB_RAW = 1;

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    int mode;
    bit after_reset;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int apb_issued = 0;
  int apb_completed = 0;
  logic [31:0] apb_last_data = '0;
  bit apb_last_error = 1'b0;
  int apb_last_waits = 0;

  real apb_release_time = 0.0;
  int apb_reset_edges = 0;
  int apb_release_edges = 2;
  int apb_resets = 0;

  function automatic bit core_register(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      ADDR_STATUS, ADDR_ERROR, ADDR_QUAD_COUNT, ADDR_RESULT_COUNT, ADDR_WAIT_COUNT, ADDR_TILE_COUNT: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit listed_register(logic [11:0] addr);
    return core_register(addr) || {addr[11:2], 2'b00} == ADDR_ID || {addr[11:2], 2'b00} == ADDR_CONTROL;
  endfunction

  function automatic void check_apb_quiet(string when);
    if (apb_pready || apb_pslverr || apb_prdata != '0) begin
      fail($sformatf("%s: apb_pready %b apb_pslverr %b apb_prdata %08x, expected all 0", when, apb_pready, apb_pslverr, apb_prdata));
    end
  endfunction

  // Outcome that a running block must give
  function automatic void check_apb_outcome(apb_request_t request);
    string access;
    access = $sformatf("APB %s of %03x", request.write ? "write" : "read", request.addr);
    if (!listed_register(request.addr)) begin
      if (!apb_last_error || apb_last_data != '0 || apb_last_waits != 0) begin
        fail($sformatf("%s (unlisted): pslverr %b prdata %08x after %0d wait states, expected an error, 0 and none",
                       access, apb_last_error, apb_last_data, apb_last_waits));
      end
    end else if (apb_last_error) begin
      fail($sformatf("%s completed with pslverr", access));
    end else if (!core_register(request.addr) && apb_last_waits > (request.after_reset ? 2 : 0)) begin
      fail($sformatf("%s took %0d wait states, expected none", access, apb_last_waits));
    end else if (core_register(request.addr) && apb_last_waits > APB_CORE_WAIT_LIMIT) begin
      fail($sformatf("%s took %0d wait states", access, apb_last_waits));
    end
  endfunction

  // APB outputs in reset and on the two edges after it
  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_reset_edges++;
      apb_release_edges = 0;
      if (apb_reset_edges >= 3 || apb_resets > 0) begin
        check_apb_quiet("APB reset asserted");
      end
    end else if (apb_release_edges < 2) begin
      apb_release_edges++;
      check_apb_quiet($sformatf("APB edge %0d after the APB reset was released", apb_release_edges));
    end
  end

  // Run one access at a time, setup phase then access phase until apb_pready
  initial begin
    apb_request_t request;
    forever begin
      @(posedge apb_pclk);
      if (apb_requests.size() == 0) begin
        continue;
      end
      request = apb_requests.pop_front();
      // The block may hold a setup phase that falls in the two edges after an APB reset
      request.after_reset = $realtime - apb_release_time < 2.5 * apb_period_ns;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= request.write;
      apb_paddr <= request.addr;
      apb_pwdata <= request.write ? request.wdata : urand(RNG_APB);
      @(posedge apb_pclk);
      apb_penable <= 1'b1;
      apb_last_waits = 0;
      forever begin
        @(posedge apb_pclk);
        if (apb_pready) begin
          break;
        end
        apb_last_waits++;
        if (apb_last_waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to %03x still waits after %0d cycles", request.addr, apb_last_waits));
          break;
        end
      end
      apb_last_data = apb_prdata;
      apb_last_error = apb_pslverr;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (request.mode == APB_CHECKED) begin
        check_apb_outcome(request);
      end
      if (request.write && {request.addr[11:2], 2'b00} == ADDR_CONTROL && !apb_last_error) begin
        control_written(request.wdata[0]);
      end
      apb_completed++;
    end
  end

  // Queue an access for the master's next edge
  function automatic int apb_start(bit write, logic [11:0] addr, logic [31:0] wdata, int mode);
    apb_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.mode = mode;
    apb_requests.push_back(request);
    apb_issued++;
    return apb_issued;
  endfunction

  task automatic apb_finish(int ticket);
    while (apb_completed < ticket) begin
      @(negedge clk);
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    apb_finish(apb_start(1'b0, addr, '0, APB_CHECKED));
    rdata = apb_last_data;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    apb_finish(apb_start(1'b1, addr, wdata, APB_CHECKED));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string what);
    apb_finish(apb_start(1'b0, addr, '0, APB_CHECKED));
    check_read(expected, mask, what);
  endtask

  function automatic void check_read(logic [31:0] expected, logic [31:0] mask, string what);
    if ((apb_last_data & mask) != (expected & mask)) begin
      fail($sformatf("%s: read %08x, expected %08x under mask %08x", what, apb_last_data, expected, mask));
    end
  endfunction

  // Access that must end with pslverr, as for a core register in core reset
  function automatic void check_error_outcome(int wait_limit, string what);
    if (!apb_last_error) begin
      fail($sformatf("%s: access completed without pslverr", what));
    end else if (apb_last_waits > wait_limit) begin
      fail($sformatf("%s: access took %0d wait states, expected at most %0d", what, apb_last_waits, wait_limit));
    end
  endfunction

  task automatic apb_expect_error(input bit write, input logic [11:0] addr, input int wait_limit, input string what);
    apb_finish(apb_start(write, addr, 32'h0000_0007, APB_RAW));
    check_error_outcome(wait_limit, what);
  endtask

  // Read a counter during traffic, which may give any value it held around the access.
  // The lower bound is taken 30 edges ahead, so that a counter a few edges behind its events still passes.
  task automatic apb_expect_counter_between(input logic [11:0] addr, input string what);
    int low;
    low = counter_min(addr);
    repeat (30) @(negedge clk);
    apb_finish(apb_start(1'b0, addr, '0, APB_CHECKED));
    check_counter_between(apb_last_data, low, counter_max(addr), what);
  endtask

  function automatic void check_counter_between(logic [31:0] value, int low, int high, string what);
    if (int'(value) < low || int'(value) > high) begin
      fail($sformatf("%s: read %0d, expected %s", what, value, count_range(low, high)));
    end
  endfunction

  function automatic string count_range(int low, int high);
    if (low == high) begin
      return $sformatf("%0d", low);
    end
    return $sformatf("%0d to %0d", low, high);
  endfunction

  function automatic int counter_min(logic [11:0] addr);
    case (addr)
      ADDR_QUAD_COUNT: return count_quads_min;
      ADDR_RESULT_COUNT: return count_results_min;
      ADDR_TILE_COUNT: return count_tiles_min;
      default: return count_wait_min;
    endcase
  endfunction

  function automatic int counter_max(logic [11:0] addr);
    case (addr)
      ADDR_QUAD_COUNT: return count_quads_max;
      ADDR_RESULT_COUNT: return count_results_max;
      ADDR_TILE_COUNT: return count_tiles_max;
      default: return count_wait_max;
    endcase
  endfunction

  function automatic bit counter_exact(logic [11:0] addr, int expected);
    return counter_min(addr) == expected && counter_max(addr) == expected;
  endfunction
