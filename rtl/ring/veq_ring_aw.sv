// AW field array in record order and the AXI write-address channel.
module veq_ring_aw
  import veq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        entry_write,       // record appended at R3
  input  logic [5:0]  entry_slot,
  input  logic [42:0] entry_address,     // awaddr[47:5]
  input  logic [3:0]  entry_id,

  input  logic        issue,             // record AW from the array
  input  logic [5:0]  issue_slot,
  input  logic [5:0]  issue_tag,
  input  logic        msi_start,
  input  logic [45:0] msi_address,       // awaddr[47:2]
  input  logic [3:0]  msi_id,
  output logic        space,
  output logic        beat_valid,        // AW beat into the output skid
  output logic [3:0]  beat_id,

  output logic        accept,            // record AW accepted
  output logic [5:0]  accept_tag,

  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [3:0]  axi_awid,
  output logic [47:2] axi_awaddr,
  output logic [2:0]  axi_awsize
);

  localparam int ENTRY_BITS = 43 + 4;
  localparam int BEAT_BITS = TAG_BITS + 1 + 3 + 4 + 46;

  // AW ARRAY
  // Entries sit in record order, the slot that the issue logic hands out at
  // R3, so the head is read with one select.
  logic [TAGS-1:0][ENTRY_BITS-1:0] entry;

  for (genvar t = 0; t < TAGS; t++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    veq_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write && entry_slot == t[TAG_BITS-1:0]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {entry_address, entry_id};
    end

    assign entry[t] = stored;
  end

  // BEAT SELECT
  logic [ENTRY_BITS-1:0] issue_entry;
  logic [BEAT_BITS-1:0]  beat;

  assign issue_entry = entry[issue_slot];
  assign beat_valid = issue || msi_start;
  assign beat_id = msi_start ? msi_id : issue_entry[3:0];

  always_comb begin
    if (msi_start) begin
      beat = {{TAG_BITS{1'b0}}, 1'b0, 3'd2, msi_id, msi_address};
    end else begin
      beat = {issue_tag, 1'b1, 3'd5, issue_entry[3:0], issue_entry[ENTRY_BITS-1:4], 3'd0};
    end
  end

  // OUTPUT SKID
  logic                 out_valid;
  logic [BEAT_BITS-1:0] out_beat;
  logic                 out_record;

  veq_ring_skid #(
    .WIDTH (BEAT_BITS)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_data   (beat),
    .in_ready  (space),
    .out_valid (out_valid),
    .out_data  (out_beat),
    .out_ready (axi_awready)
  );

  assign accept_tag = out_beat[BEAT_BITS-1 -: TAG_BITS];
  assign out_record = out_beat[BEAT_BITS-TAG_BITS-1];
  assign accept = out_valid && axi_awready && out_record;

  // PORT
  // The fixed AW fields are driven in the top, where they leave the die, so
  // that the partition has no constant output.
  assign axi_awvalid = out_valid;
  assign axi_awsize = out_beat[50 +: 3];
  assign axi_awid = out_beat[46 +: 4];
  assign axi_awaddr = out_beat[45:0];

  // CHECKS
  a_one_beat: assert property (@(posedge clk) disable iff (!rst_n) !(issue && msi_start));
  a_issue_with_space: assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || space);

endmodule
