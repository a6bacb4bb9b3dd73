// Port view of the droop and thermal sensor macro, a black box in synthesis.

// The outputs stay undriven here because the macro's own model replaces this view in simulation.
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module droop_sensor (
  input  logic        clk,
  input  logic        ref_clk,
  input  logic        enable,
  input  logic [5:0]  trim,
  input  logic        read_strobe,
  output logic [11:0] code,
  output logic        code_toggle
);
endmodule
/* verilator lint_on UNDRIVEN */
