// Dispatch station in the spine, which drives the dsp_ inputs of the four banks.
module veq_top_dispatch_station
  import veq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [BANKS-1:0]     dispatch_valid,
  input  logic [1:0]           dispatch_kind,
  input  logic [TAG_BITS-1:0]  dispatch_tag,
  input  logic [KEY_BITS-1:0]  dispatch_key,
  input  logic [SET_BITS-1:0]  dispatch_set,
  input  logic [DATA_BITS-1:0] dispatch_data,

  output logic [BANKS-1:0]     dsp_valid,
  output logic [1:0]           dsp_kind,
  output logic [TAG_BITS-1:0]  dsp_tag,
  output logic [KEY_BITS-1:0]  dsp_key,
  output logic [SET_BITS-1:0]  dsp_set,
  output logic [DATA_BITS-1:0] dsp_data
);

  logic station_clk;

  veq_clock_gate u_station_gate (
    .clk       (clk),
    .enable    (|dispatch_valid),
    .scan_en   (scan_en),
    .gated_clk (station_clk)
  );

  always_ff @(posedge station_clk) begin
    dsp_kind <= dispatch_kind;
    dsp_tag <= dispatch_tag;
    dsp_key <= dispatch_key;
    dsp_set <= dispatch_set;
    dsp_data <= dispatch_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= '0;
    end else begin
      dsp_valid <= dispatch_valid;
    end
  end

  // ASSERTIONS
  one_bank_per_packet: assert property (@(posedge clk) disable iff (!rst_n) ((dispatch_valid & (dispatch_valid - 1'b1)) == '0));

endmodule
