// One bit of the output register's hold select
//
// The shader's ready arrives late from its pin. Synthesis keeps this
// module whole through logic mapping, so that ready and its complement
// drive one AND-OR gate ahead of each output register, and are not merged
// with the loaded flag.

module sru_router_hold_select (
  input  logic select,
  input  logic select_n,
  input  logic take,
  input  logic hold,
  output logic out
);

  assign out = (select & take) | (select_n & hold);

endmodule
