// Four-state reset check

`timescale 1ns/1ps

module sru_four_state_tb;

  import sru_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_pclk = 1'b0;
  // Leave apb_presetn unset until the initial block picks its level. A low
  // initial value that is then raised at time 0 reaches the asynchronous
  // reset of the gate-level synchronizer and resets the APB side even with
  // +skip_apb_reset.
  logic apb_presetn;

  logic quad_valid = 1'b0;
  logic quad_ready;
  logic [63:0] quad_desc = '0;
  logic regw_valid;
  logic regw_ready = 1'b1;
  logic [511:0] regw_data;
  logic [15:0] regw_mask;
  logic [5:0] regw_tag;
  logic [31:0] regw_context;
  logic res_valid = 1'b0;
  logic res_ready;
  logic [511:0] res_data = '0;
  logic [15:0] res_mask = '0;
  logic [5:0] res_tag = '0;
  logic [3:0] tile_ld_valid = '0;
  logic [3:0] tile_ld_ready;
  logic [3:0] tile_st_valid;
  logic [3:0] tile_st_ready = '1;
  logic [127:0] tile_st_data [4];
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;

  integer errors = 0;
  integer checked = 0;
  logic skip_apb_reset;

  sru dut (
    .clk (clk), .rst_n (rst_n),
    .quad_valid (quad_valid), .quad_ready (quad_ready), .quad_desc (quad_desc),
    .regw_valid (regw_valid), .regw_ready (regw_ready), .regw_data (regw_data),
    .regw_mask (regw_mask), .regw_tag (regw_tag), .regw_context (regw_context),
    .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data),
    .res_mask (res_mask), .res_tag (res_tag),
    .tile0_ld_valid (tile_ld_valid[0]), .tile0_ld_ready (tile_ld_ready[0]), .tile0_ld_data ('0),
    .tile0_st_valid (tile_st_valid[0]), .tile0_st_ready (tile_st_ready[0]), .tile0_st_data (tile_st_data[0]),
    .tile1_ld_valid (tile_ld_valid[1]), .tile1_ld_ready (tile_ld_ready[1]), .tile1_ld_data ('0),
    .tile1_st_valid (tile_st_valid[1]), .tile1_st_ready (tile_st_ready[1]), .tile1_st_data (tile_st_data[1]),
    .tile2_ld_valid (tile_ld_valid[2]), .tile2_ld_ready (tile_ld_ready[2]), .tile2_ld_data ('0),
    .tile2_st_valid (tile_st_valid[2]), .tile2_st_ready (tile_st_ready[2]), .tile2_st_data (tile_st_data[2]),
    .tile3_ld_valid (tile_ld_valid[3]), .tile3_ld_ready (tile_ld_ready[3]), .tile3_ld_data ('0),
    .tile3_st_valid (tile_st_valid[3]), .tile3_st_ready (tile_st_ready[3]), .tile3_st_data (tile_st_data[3]),
    .apb_pclk (apb_pclk), .apb_presetn (apb_presetn), .apb_psel (apb_psel),
    .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata), .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in ('0), .scan_out (scan_out)
  );

  // Test pin protocol
  sru_test_pin_check test_pins (
    .clk (clk), .apb_pclk (apb_pclk), .rst_n (rst_n), .scan_en (scan_en), .test_mode (test_mode)
  );

  always #0.4715 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // Check every control output on each core edge once reset has acted
  task automatic check_known(input string when);
    logic [15:0] control;
    control = {quad_ready, res_ready, regw_valid, tile_ld_ready, tile_st_valid, apb_pready, apb_pslverr, 3'b000};
    checked = checked + 1;
    if ($isunknown(control)) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("four_state: unknown control output %s at %0t: quad_ready=%b res_ready=%b regw_valid=%b tile_ld_ready=%b tile_st_valid=%b apb_pready=%b apb_pslverr=%b",
                 when, $time, quad_ready, res_ready, regw_valid, tile_ld_ready, tile_st_valid, apb_pready, apb_pslverr);
      end
    end
  endtask

  initial begin
    skip_apb_reset = $test$plusargs("skip_apb_reset");
    if (skip_apb_reset) begin
      $display("four_state: APB reset left out on purpose, the check must fail");
    end

    // Hold both resets, then release them
    $display("four_state: resets asserted");
    apb_presetn = skip_apb_reset ? 1'b1 : 1'b0;
    repeat (20) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (3) @(posedge apb_pclk);
    #0.1 apb_presetn = 1'b1;
    $display("four_state: resets released");

    // Let both synchronizers and the handshake settle
    repeat (8) @(posedge apb_pclk);

    // Check while idle
    repeat (200) begin
      @(posedge clk);
      #0.1 check_known("while idle");
    end

    // Offer one quad and answer it, checking on every edge
    @(negedge clk);
    quad_valid = 1'b1;
    quad_desc = {32'h0000_0001, 4'h0, 16'hffff, 4'h0, 4'h0, 4'h0, 3'd0};
    do @(posedge clk); while (!quad_ready);
    #0.1 quad_valid = 1'b0;
    repeat (40) begin
      @(posedge clk);
      #0.1 check_known("with a quad");
      if (regw_valid === 1'b1 && regw_ready) begin
        res_tag = regw_tag;
        res_mask = regw_mask;
        res_valid = 1'b1;
      end else if (res_valid && res_ready) begin
        res_valid = 1'b0;
      end
    end

    if (test_pins.violations != 0) begin
      $display("four_state: FAIL, %0d test pin violations", test_pins.violations);
    end else if (errors != 0 || checked < 200) begin
      $display("four_state: FAIL, %0d of %0d checks saw an unknown control output", errors, checked);
    end else begin
      $display("four_state: PASS, %0d checks, no unknown control output after reset", checked);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("four_state: FAIL, watchdog");
    $finish;
  end

endmodule
