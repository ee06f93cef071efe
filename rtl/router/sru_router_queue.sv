// Elastic queue and output register

module sru_router_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int POINTER_WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic             out_loaded,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic                     ready_q;
  logic [POINTER_WIDTH-1:0] write_stalled_q;
  logic [POINTER_WIDTH-1:0] write_moving_q;
  logic [POINTER_WIDTH-1:0] read_stalled_q;
  logic [POINTER_WIDTH-1:0] read_moving_q;
  logic [POINTER_WIDTH:0]   fill_stalled_q;
  logic [POINTER_WIDTH:0]   fill_moving_q;
  logic                     empty_stalled_q;
  logic                     empty_moving_q;
  logic                     loaded_stalled_q;
  logic                     loaded_moving_q;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   fill;
  logic                     empty;
  logic                     pending;
  logic                     write_stalled;
  logic                     write_moving;
  logic                     read_stalled;
  logic                     read_moving;
  logic [POINTER_WIDTH:0]   fill_stalled;
  logic [POINTER_WIDTH:0]   fill_moving;
  logic [WIDTH-1:0]         out_next;
  logic [WIDTH-1:0]         out_stalled;
  logic [WIDTH-1:0]         out_selected;
  logic                     out_ready_n;
  logic                     out_clk;
  logic [DEPTH-1:0]         entry_write;
  logic [WIDTH-1:0]         entry [DEPTH];
  logic [WIDTH-1:0]         head_data;

  // The pointers, fill level and flags are registered twice, for a stalled
  // and for a moving output, and the registered out_ready picks the valid
  // set. out_ready comes late from the pin, so only out_valid and the
  // clock-gate enables wait for it.
  assign write_pointer = ready_q ? write_moving_q : write_stalled_q;
  assign read_pointer = ready_q ? read_moving_q : read_stalled_q;
  assign fill = ready_q ? fill_moving_q : fill_stalled_q;
  assign empty = ready_q ? empty_moving_q : empty_stalled_q;
  assign out_loaded = ready_q ? loaded_moving_q : loaded_stalled_q;

  // The output register takes the queue head, or the input when the queue
  // is empty
  assign pending = !empty || in_valid;
  assign write_stalled = in_valid && !(empty && !out_loaded);
  assign write_moving = in_valid && !empty;
  assign read_stalled = !empty && !out_loaded;
  assign read_moving = !empty;
  assign fill_stalled = fill + (POINTER_WIDTH+1)'(write_stalled) - (POINTER_WIDTH+1)'(read_stalled);
  assign fill_moving = fill + (POINTER_WIDTH+1)'(write_moving) - (POINTER_WIDTH+1)'(read_moving);

  // Pointers, fill level and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      write_stalled_q <= '0;
      write_moving_q <= '0;
      read_stalled_q <= '0;
      read_moving_q <= '0;
      fill_stalled_q <= '0;
      fill_moving_q <= '0;
      empty_stalled_q <= 1'b1;
      empty_moving_q <= 1'b1;
      loaded_stalled_q <= 1'b0;
      loaded_moving_q <= 1'b0;
    end else begin
      ready_q <= out_ready;
      write_stalled_q <= write_pointer + POINTER_WIDTH'(write_stalled);
      write_moving_q <= write_pointer + POINTER_WIDTH'(write_moving);
      read_stalled_q <= read_pointer + POINTER_WIDTH'(read_stalled);
      read_moving_q <= read_pointer + POINTER_WIDTH'(read_moving);
      fill_stalled_q <= fill_stalled;
      fill_moving_q <= fill_moving;
      empty_stalled_q <= fill_stalled == '0;
      empty_moving_q <= fill_moving == '0;
      loaded_stalled_q <= out_loaded || pending;
      loaded_moving_q <= pending;
    end
  end

  // Valid register. It drives only the pin, so that it can be placed there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_ready) begin
      out_valid <= pending;
    end else begin
      out_valid <= out_loaded || pending;
    end
  end

  // Decode the written entry. An input is written at the write pointer
  // whether or not it stays in the queue, so that no entry's clock gate
  // waits for out_ready. An entry that the pointer then passes over is
  // free, and the next input overwrites it.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_write[index] = in_valid && write_pointer == POINTER_WIDTH'(index);
    end
  end

  // Entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    sru_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_write[index]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign entry[index] = stored;
  end

  assign head_data = entry[read_pointer];

  // Output data. The clock gate opens whenever there is data to take, and
  // out_ready only selects between the new word and the held one, because
  // the gate is clocked too early for a late pin to reach its enable. The
  // choice for a stalled output is made from registered state, so out_ready
  // drives only the last select.
  assign out_next = empty ? in_data : head_data;
  assign out_stalled = out_loaded ? out_data : out_next;

  sru_clock_gate u_out_clock_gate (
    .clk       (clk),
    .enable    (pending),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  assign out_ready_n = !out_ready;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_hold
    sru_router_hold_select u_hold_select (
      .select   (out_ready),
      .select_n (out_ready_n),
      .take     (out_next[bit_index]),
      .hold     (out_stalled[bit_index]),
      .out      (out_selected[bit_index])
    );
  end

  always_ff @(posedge out_clk) begin
    out_data <= out_selected;
  end

`ifndef SYNTHESIS
  // Checks start at the first reset, because a simulation can start from
  // any state
  bit checking;
  initial checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Check the flags and the fill level
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (empty == (fill == '0)) else $error("router elastic queue empty flag wrong");
      assert (out_loaded == out_valid) else $error("router output valid copies differ");
      assert (!(in_valid && out_loaded && !out_ready && fill == (POINTER_WIDTH+1)'(DEPTH))) else $error("router elastic queue overflow");
    end
  end
`endif

endmodule
