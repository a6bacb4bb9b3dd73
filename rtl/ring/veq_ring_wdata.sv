// Write buffer by tag and the AXI write-data channel.
module veq_ring_wdata
  import veq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         buffer_write,
  input  logic [5:0]   buffer_tag,
  input  logic [255:0] buffer_data,

  input  logic         issue,              // record W from the buffer
  input  logic [5:0]   issue_tag,
  input  logic         msi_start,
  input  logic [2:0]   msi_lane,           // MSI address[4:2]
  input  logic [31:0]  msi_data,
  output logic         space,

  output logic         accept,             // record W accepted
  output logic [5:0]   accept_tag,

  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast
);

  // WRITE BUFFER
  logic [3:0][63:0] buffer_read_data;

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    veq_rf_64x64 u_buffer (
      .clk           (clk),
      .write         (buffer_write),
      .write_address (buffer_tag),
      .write_data    (buffer_data[64*k +: 64]),
      .write_mask    ({64{1'b1}}),
      .read          (issue),
      .read_address  (issue_tag),
      .read_data     (buffer_read_data[k])
    );
  end

  // READ STAGE
  logic        fetch_valid;
  logic        fetch_msi;
  logic [5:0]  fetch_tag;
  logic [2:0]  fetch_lane;
  logic [31:0] fetch_msi_data;
  logic        fetch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue || msi_start;
    end
  end

  veq_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (issue || msi_start),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_msi <= msi_start;
    fetch_tag <= issue_tag;
    fetch_lane <= msi_lane;
    fetch_msi_data <= msi_data;
  end

  // BEAT
  // Queue entries keep the tag, the MSI flag, the lane and the data; the
  // strobes are formed as a beat enters the output register.
  localparam int BEAT_BITS = 256 + 3 + 1 + TAG_BITS;

  logic [255:0]         beat_data;
  logic [BEAT_BITS-1:0] beat;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    assign beat_data[32*k +: 32] = fetch_msi ? (fetch_msi_data & {32{fetch_lane == k[2:0]}})
                                             : {buffer_read_data[k/2][32*(k%2) +: 32]};
  end

  assign beat = {fetch_tag, fetch_msi, fetch_lane, beat_data};

  // OUTPUT QUEUE
  // A read launched now lands next cycle, so the buffer is read only while
  // the output register and its two queue entries have a free place for it.
  logic                 advance;
  logic [1:0]           held;
  logic [BEAT_BITS-1:0] first;
  logic [BEAT_BITS-1:0] second;
  logic                 take_first;
  logic                 take_beat;
  logic                 push;
  logic                 first_load;
  logic                 second_load;
  logic                 first_clk;
  logic                 second_clk;
  logic [2:0]           committed;

  assign advance = !axi_wvalid || axi_wready;
  assign take_first = advance && held != 2'd0;
  assign take_beat = advance && held == 2'd0 && fetch_valid;
  assign push = fetch_valid && !take_beat;

  assign committed = {2'd0, axi_wvalid} + {1'b0, held} + {2'd0, fetch_valid};
  assign space = committed < 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
    end else begin
      held <= held + {1'b0, push} - {1'b0, take_first};
    end
  end

  assign first_load = (held == 2'd0 && push) || (take_first && (held == 2'd2 || push));
  assign second_load = push && ((held == 2'd1 && !take_first) || (held == 2'd2 && take_first));

  veq_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_load),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (take_first && held == 2'd2) begin
      first <= second;
    end else begin
      first <= beat;
    end
  end

  veq_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second <= beat;
  end

  // OUTPUT REGISTER
  logic [BEAT_BITS-1:0] source;
  logic                 source_msi;
  logic [2:0]           source_lane;
  logic                 out_enable;
  logic                 out_clk;
  logic                 out_record;

  assign source = (held != 2'd0) ? first : beat;
  assign source_msi = source[256 + 3];
  assign source_lane = source[256 +: 3];
  assign out_enable = !rst_n || (advance && (axi_wvalid || held != 2'd0 || fetch_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
    end else if (advance) begin
      axi_wvalid <= held != 2'd0 || fetch_valid;
    end
  end

  veq_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_enable),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n || !(held != 2'd0 || fetch_valid)) begin
      axi_wdata <= '0;
      axi_wstrb <= '0;
      accept_tag <= '0;
      out_record <= 1'b0;
    end else begin
      axi_wdata <= source[255:0];
      accept_tag <= source[BEAT_BITS-1 -: TAG_BITS];
      out_record <= !source_msi;
      if (source_msi) begin
        axi_wstrb <= 32'h0000_000f << {source_lane, 2'b00};
      end else begin
        axi_wstrb <= '1;
      end
    end
  end

  assign axi_wlast = axi_wvalid;
  assign accept = axi_wvalid && axi_wready && out_record;

  // CHECKS
  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n) !(push && held == 2'd2 && !take_first));
  a_issue_with_space: assert property (@(posedge clk) disable iff (!rst_n) !(issue || msi_start) || space);
  a_one_beat: assert property (@(posedge clk) disable iff (!rst_n) !(issue && msi_start));

endmodule
