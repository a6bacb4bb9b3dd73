// Output register with one skid entry, steered by the far end's ready.
module veq_ring_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             advance;
  logic             out_enable;
  logic             out_clk;
  logic             hold_enable;
  logic             hold_clk;

  // The upstream side sees only the registered skid state. out_ready reaches
  // the register enables and nothing else.
  assign in_ready = !hold_valid;
  assign advance = !out_valid || out_ready;

  // OUTPUT REGISTER
  assign out_enable = !rst_n || (advance && (out_valid || hold_valid || in_valid));

  veq_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_enable),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= hold_valid || in_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (hold_valid) begin
      out_data <= hold_data;
    end else if (in_valid) begin
      out_data <= in_data;
    end else begin
      out_data <= '0;
    end
  end

  // SKID ENTRY
  assign hold_enable = in_valid && !advance;

  veq_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (advance) begin
      hold_valid <= 1'b0;
    end else if (in_valid) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
  end

  // CHECKS
  a_push_when_ready: assert property (@(posedge clk) disable iff (!rst_n) !in_valid || in_ready);

endmodule
