// Per-ID writes awaiting response, the write-response port and the write cap.
module veq_ring_count
  import veq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              init_done,

  input  logic                              axi_bvalid,
  output logic                              axi_bready,
  input  logic [3:0]                        axi_bid,
  input  logic [1:0]                        axi_bresp,

  input  logic [3:0]                        finish_id,       // ID of the packet at R3
  input  logic                              finish_write,    // record written at R3
  input  logic                              finish_msi,      // MSI raised at R3
  input  logic                              write_issued,    // AW beat into the output skid

  output logic [15:0][WRITE_COUNT_BITS-1:0] pending,         // issued - responses per ID
  output logic                              response_valid,  // write response counted this cycle
  output logic [3:0]                        response_id,
  output logic                              cap_open,
  output logic [15:0]                       error_count
);

  // RESPONSE INPUT REGISTER
  logic response_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      axi_bready <= init_done;
      response_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    response_id <= axi_bid;
    response_error <= axi_bresp != 2'd0;
  end

  // PER-ID COUNTS
  // Each ID keeps its issued count less its responses. A record written at
  // R3 adds one and an MSI raised there adds one more, which makes a later
  // capture cover the MSI's own write.
  logic [1:0] finish_step;

  assign finish_step = {1'b0, finish_write} + {1'b0, finish_msi};

  for (genvar i = 0; i < 16; i++) begin : g_id
    logic issue_here;
    logic response_here;

    assign issue_here = finish_id == i[3:0];
    assign response_here = response_valid && response_id == i[3:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[i] <= '0;
      end else begin
        pending[i] <= pending[i] + {7'd0, issue_here ? finish_step : 2'd0} - {8'd0, response_here};
      end
    end
  end

  // WRITES AWAITING RESPONSE
  logic [6:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {6'd0, write_issued} - {6'd0, response_valid};
    end
  end

  assign cap_open = outstanding < 7'(WRITE_CAP);

  // ERROR RESPONSES
  logic error_clk;

  veq_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (!rst_n || (response_valid && response_error && error_count != 16'hffff)),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      error_count <= error_count + 16'd1;
    end
  end

  // CHECKS
  a_write_cap: assert property (@(posedge clk) disable iff (!rst_n) outstanding <= 7'(WRITE_CAP));
  a_issue_under_cap: assert property (@(posedge clk) disable iff (!rst_n) !write_issued || cap_open);
  a_response_expected: assert property (@(posedge clk) disable iff (!rst_n) !response_valid || outstanding != 7'd0);

  // Writes past R3 without a response never exceed 144 (64 issued, 64
  // tagged, 16 MSIs), which a 9-bit count or deficit holds without wrapping.
  for (genvar i = 0; i < 16; i++) begin : g_window
    a_count_window: assert property (@(posedge clk) disable iff (!rst_n) pending[i] <= 9'd144);
  end

endmodule
