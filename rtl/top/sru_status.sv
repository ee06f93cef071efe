// Core-domain counters and status

module sru_status
  import sru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Events
  input  logic        quad_event,
  input  logic        wait_event,
  input  logic        result_event,
  input  logic        tile_event,
  input  logic        bad_tag,
  input  logic        mask_outside,
  input  logic        unknown_opcode,

  // Status
  input  logic [6:0]  occupancy,
  input  logic        tile_busy,
  input  logic        intake_full,

  // Handshake with the APB clock domain
  input  logic        access_request,
  input  logic [3:0]  access_word,
  input  logic        access_write,
  input  logic [2:0]  access_write_data,
  output logic        access_acknowledge,
  output logic [31:0] held_word,
  output logic        held_error,
  input  logic        control_request,
  input  logic        control_value,
  output logic        control_acknowledge
);

  localparam logic [3:0] WORD_STATUS = 4'h4;
  localparam logic [3:0] WORD_ERROR = 4'h5;
  localparam logic [3:0] WORD_QUAD_COUNT = 4'h8;
  localparam logic [3:0] WORD_RESULT_COUNT = 4'h9;
  localparam logic [3:0] WORD_WAIT_COUNT = 4'hA;
  localparam logic [3:0] WORD_TILE_COUNT = 4'hB;

  logic [3:0]  count_event;
  logic [2:0]  error_event;
  logic        count_enable;
  logic [31:0] counter [4];
  logic [2:0]  error_flags;
  logic [2:0]  error_clear;
  logic        access_sync;
  logic        control_sync;
  logic        access_seen;
  logic        control_seen;
  logic        access_pending;
  logic        control_pending;
  logic [31:0] selected;
  logic        held_clk;

  // Event register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
      error_event <= '0;
    end else begin
      count_event <= {tile_event, wait_event, result_event, quad_event};
      error_event <= {unknown_opcode, mask_outside, bad_tag};
    end
  end

  // Event counters, in the order of their addresses
  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    sru_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (count_event[index] & count_enable),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[index] = count;
  end

  // Synchronize the requests
  sru_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk      (clk),
    .async_in ({control_request, access_request}),
    .sync_out ({control_sync, access_sync})
  );

  // Remember the last request served
  // These follow the synchronized requests in every cycle, reset included,
  // so a core reset never replays an old request and needs no reset value.
  always_ff @(posedge clk) begin
    access_seen <= access_sync;
    control_seen <= control_sync;
  end

  assign access_pending = access_sync ^ access_seen;
  assign control_pending = control_sync ^ control_seen;
  assign access_acknowledge = access_seen;
  assign control_acknowledge = control_seen;

  // Clear error flags written with 1, a new error wins
  assign error_clear = {3{access_pending & access_write & (access_word == WORD_ERROR)}} & access_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_event;
    end
  end

  // Take CONTROL from the APB clock domain
  // The copy has no reset: CONTROL lives in the APB clock domain and a core
  // reset alone does not change it, so neither does it change the copy. A
  // transfer served in reset is taken as well. The APB side sends CONTROL
  // after its own reset and whenever the core leaves reset.
  always_ff @(posedge clk) begin
    if (control_pending) begin
      count_enable <= control_value;
    end
  end

  // Select the register to hold
  always_comb begin
    case (access_word)
      WORD_STATUS:       selected = {22'd0, intake_full, tile_busy, 1'b0, occupancy};
      WORD_ERROR:        selected = {29'd0, error_flags};
      WORD_QUAD_COUNT:   selected = counter[0];
      WORD_RESULT_COUNT: selected = counter[1];
      WORD_WAIT_COUNT:   selected = counter[2];
      WORD_TILE_COUNT:   selected = counter[3];
      default:           selected = '0;
    endcase
  end

  // Held status word
  // It has no reset and its gate is never opened by the core reset, so the
  // word stays stable while the APB side reads it, even across a core reset.
  // A request served in reset returns an error instead.
  sru_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (access_pending),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= selected;
    held_error <= ~rst_n;
  end

endmodule
