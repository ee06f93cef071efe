// Test pin check case

`timescale 1ns/1ps

module test_pins_tb;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real CLK_HIGH_NS = 0.471;
  localparam real APB_PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  bit running = 1'b0;
  real lead_ns = 2.0;
  bit unknown = 1'b0;

  sru_test_pin_check test_pins (
    .clk       (clk),
    .apb_pclk  (apb_pclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // Start each clock with a rising edge and stop it low when running falls
  always begin
    wait (running);
    clk = 1'b1;
    #(CLK_HIGH_NS);
    clk = 1'b0;
    #(CLK_PERIOD_NS - CLK_HIGH_NS);
  end

  always begin
    wait (running);
    apb_pclk = 1'b1;
    #(APB_PERIOD_NS / 2.0);
    apb_pclk = 1'b0;
    #(APB_PERIOD_NS / 2.0);
  end

  // Stop both clocks and wait until they are low
  task automatic stop_clocks();
    running = 1'b0;
    #(2.0 * APB_PERIOD_NS);
  endtask

  initial begin
    // Read the lead time and the case
    void'($value$plusargs("lead_ns=%f", lead_ns));
    unknown = $test$plusargs("unknown");

    // Release reset with both clocks running
    #1.0 running = 1'b1;
    repeat (20) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    $display("test_pins: reset released at %0.3f ns", $realtime);

    // Change a pin with the clocks stopped, then restart them
    stop_clocks();
    if (unknown) begin
      test_mode = 1'bx;
      $display("test_pins: test_mode set to X at %0.3f ns, %0.3f ns before the clocks restart", $realtime, lead_ns);
    end else begin
      scan_en = 1'b1;
      $display("test_pins: scan_en raised at %0.3f ns, %0.3f ns before the clocks restart", $realtime, lead_ns);
    end
    #(lead_ns) running = 1'b1;
    repeat (50) @(posedge clk);

    // Return to functional mode the same way
    stop_clocks();
    scan_en = 1'b0;
    test_mode = 1'b0;
    #(lead_ns) running = 1'b1;
    repeat (50) @(posedge clk);
    stop_clocks();

    // Report the verdict
    if (test_pins.violations == 0) begin
      $display("test_pins: PASS, no violation");
    end else begin
      $display("test_pins: FAIL, %0d violations", test_pins.violations);
    end
    $finish;
  end

endmodule
