// Sensor control registers, read strobe and the synchronized code capture.
module veq_top_sensor_if (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        control_write,
  input  logic        control_enable,
  input  logic [5:0]  control_trim,
  input  logic        read_request,

  output logic        sensor_enable,
  output logic [5:0]  sensor_trim,
  output logic        read_strobe,
  input  logic [11:0] code,
  input  logic        code_toggle,

  output logic [11:0] captured_code,
  output logic [7:0]  capture_count
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_enable <= 1'b0;
      sensor_trim <= '0;
      read_strobe <= 1'b0;
    end else begin
      read_strobe <= read_request;
      if (control_write) begin
        sensor_enable <= control_enable;
        sensor_trim <= control_trim;
      end
    end
  end

  // CODE CAPTURE
  // code is launched on sns_ref_clk together with code_toggle and then holds for at least
  // one reference period, so it is stable when the synchronized toggle is seen to change.
  logic toggle_level;
  logic toggle_seen;
  logic toggle_learned;

  veq_sync2 u_toggle_sync (
    .clk      (clk),
    .async_in (code_toggle),
    .sync_out (toggle_level)
  );

  // The first level after reset is taken as the reference and not counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      toggle_learned <= 1'b0;
      captured_code <= '0;
      capture_count <= '0;
    end else begin
      toggle_seen <= toggle_level;
      toggle_learned <= 1'b1;
      if (toggle_learned & (toggle_level != toggle_seen)) begin
        captured_code <= code;
        capture_count <= capture_count + 8'd1;
      end
    end
  end

endmodule
