// Test pin protocol check

`timescale 1ns/1ps

module sru_test_pin_check (
  input logic clk,
  input logic apb_pclk,
  input logic rst_n,
  input logic scan_en,
  input logic test_mode
);

  localparam real SETTLE_NS = 10.0;
  localparam int REPORT_LIMIT = 10;

  // Violation count, read by the testbench at the end of a run
  int violations = 0;

  // Last change of each pin, due at the next edge of each clock
  real scan_en_changed_ns = 0.0;
  real test_mode_changed_ns = 0.0;
  bit scan_en_clk_due = 1'b0;
  bit scan_en_apb_due = 1'b0;
  bit test_mode_clk_due = 1'b0;
  bit test_mode_apb_due = 1'b0;

  // Unknown levels count only once reset has been released
  bit armed = 1'b0;

  // Count a violation and report the first few
  function automatic void report(string message);
    violations++;
    if (violations <= REPORT_LIMIT) begin
      $error("test pins: %s at %0.3f ns", message, $realtime);
    end else if (violations == REPORT_LIMIT + 1) begin
      $display("test pins: further violations are counted but not reported");
    end
  endfunction

  // Check the gap since a change and the level at a rising edge
  function automatic void check_pin(string pin, logic value, bit due, real changed_ns, string clock);
    real gap_ns;
    gap_ns = $realtime - changed_ns;
    // Allow half a picosecond, because the times are reals
    if (due && gap_ns < SETTLE_NS - 0.0005) begin
      report($sformatf("%s changed %0.3f ns before a rising edge of %s, less than %0.1f ns", pin, gap_ns, clock,
                       SETTLE_NS));
    end
    if (armed && $isunknown(value)) begin
      report($sformatf("%s is %b at a rising edge of %s", pin, value, clock));
    end
  endfunction

  // Record pin changes after time 0, where the testbench sets the initial levels
  always @(posedge scan_en or negedge scan_en) begin
    if ($realtime > 0.0) begin
      scan_en_changed_ns = $realtime;
      scan_en_clk_due = 1'b1;
      scan_en_apb_due = 1'b1;
    end
  end

  always @(posedge test_mode or negedge test_mode) begin
    if ($realtime > 0.0) begin
      test_mode_changed_ns = $realtime;
      test_mode_clk_due = 1'b1;
      test_mode_apb_due = 1'b1;
    end
  end

  // Check both pins at each rising edge
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      armed = 1'b1;
    end
    check_pin("scan_en", scan_en, scan_en_clk_due, scan_en_changed_ns, "clk");
    check_pin("test_mode", test_mode, test_mode_clk_due, test_mode_changed_ns, "clk");
    scan_en_clk_due = 1'b0;
    test_mode_clk_due = 1'b0;
  end

  always @(posedge apb_pclk) begin
    if (rst_n === 1'b1) begin
      armed = 1'b1;
    end
    check_pin("scan_en", scan_en, scan_en_apb_due, scan_en_changed_ns, "apb_pclk");
    check_pin("test_mode", test_mode, test_mode_apb_due, test_mode_changed_ns, "apb_pclk");
    scan_en_apb_due = 1'b0;
    test_mode_apb_due = 1'b0;
  end

endmodule
