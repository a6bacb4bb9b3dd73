// Simulation model of the droop and thermal sensor macro.
module droop_sensor (
  input  logic        clk,
  input  logic        ref_clk,
  input  logic        enable,
  input  logic [5:0]  trim,
  input  logic        read_strobe,
  output logic [11:0] code,
  output logic        code_toggle
);

  timeunit 1ns;
  timeprecision 1ps;

  bit request;          // conversion asked for on clk, not yet started on ref_clk
  int edges_left;       // ref_clk edges until the code is driven, 0 when idle

  initial begin
    code = '0;
    code_toggle = 1'b0;
    request = 1'b0;
    edges_left = 0;
  end

  // CONTROL PINS ON CLK
  always @(posedge clk) begin
    if (read_strobe === 1'b1) begin
      veq_tb_pkg::strobe_times.push_back($realtime);
      veq_tb_pkg::strobe_enables.push_back(enable === 1'b1);
      veq_tb_pkg::strobe_trims.push_back(trim);
      if (enable === 1'b1) begin
        request = 1'b1;
      end
    end
  end

  // CONVERSION ON REF_CLK
  // A request that arrives during a conversion waits and starts after it.
  always @(posedge ref_clk) begin
    if (edges_left > 0) begin
      edges_left = edges_left - 1;
      if (edges_left == 0) begin
        code <= veq_tb_pkg::sensor_codes[veq_tb_pkg::sensor_conversions % 16];
        code_toggle <= ~code_toggle;
        veq_tb_pkg::toggle_times.push_back($realtime);
        veq_tb_pkg::toggle_codes.push_back(veq_tb_pkg::sensor_codes[veq_tb_pkg::sensor_conversions % 16]);
        veq_tb_pkg::sensor_conversions = veq_tb_pkg::sensor_conversions + 1;
      end
    end else if (request) begin
      request = 1'b0;
      edges_left = 3;
    end
  end

endmodule
