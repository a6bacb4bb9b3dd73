// Saturating event counter on its own clock gate.
module veq_bank_counter #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  logic advance;
  logic count_clk;

  assign advance = increment & ~(&count);

  veq_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule
