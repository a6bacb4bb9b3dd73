// Ring writer partition: appends records to guest event rings over AXI4.
module veq_ring
  import veq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [RING_CHAINS-1:0] scan_in,
  output logic [RING_CHAINS-1:0] scan_out,

  input  logic                   ret_valid,
  input  logic [1:0]             ret_kind,
  input  logic [5:0]             ret_tag,
  input  logic                   ret_kill,
  input  logic [7:0]             ret_queue,
  input  logic [255:0]           ret_data,

  output logic                   crd_valid,
  output logic                   crd_sync_done,
  output logic                   rrsp_valid,
  output logic [63:0]            rrsp_data,
  output logic                   init_done,

  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [3:0]             axi_awid,
  output logic [47:2]            axi_awaddr,
  output logic [2:0]             axi_awsize,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [255:0]           axi_wdata,
  output logic [31:0]            axi_wstrb,
  output logic                   axi_wlast,
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [3:0]             axi_bid,
  input  logic [1:0]             axi_bresp,

  output logic                   sync_valid,
  input  logic                   sync_ready,
  output logic [31:0]            sync_data
);

  // SCAN
  // The flow stitches the chains; the RTL leaves them open.
  assign scan_out = '0;

  // PIPELINE
  logic         buffer_write;
  logic [5:0]   buffer_tag;
  logic [255:0] buffer_data;
  logic         finish_valid;
  logic [5:0]   finish_tag;
  logic [7:0]   finish_queue;
  logic         finish_write;
  logic [42:0]  finish_address;
  logic         finish_sync;
  logic [23:0]  finish_sequence;
  logic         finish_msi;
  logic [45:0]  finish_msi_address;
  logic [31:0]  finish_msi_data;
  logic         msi_room;
  logic [15:0]  error_count;

  veq_ring_pipe u_pipe (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ret_valid          (ret_valid),
    .ret_kind           (ret_kind),
    .ret_tag            (ret_tag),
    .ret_kill           (ret_kill),
    .ret_queue          (ret_queue),
    .ret_data           (ret_data),
    .buffer_write       (buffer_write),
    .buffer_tag         (buffer_tag),
    .buffer_data        (buffer_data),
    .finish_valid       (finish_valid),
    .finish_tag         (finish_tag),
    .finish_queue       (finish_queue),
    .finish_write       (finish_write),
    .finish_address     (finish_address),
    .finish_sync        (finish_sync),
    .finish_sequence    (finish_sequence),
    .finish_msi         (finish_msi),
    .finish_msi_address (finish_msi_address),
    .finish_msi_data    (finish_msi_data),
    .msi_room           (msi_room),
    .error_count        (error_count),
    .rrsp_valid         (rrsp_valid),
    .rrsp_data          (rrsp_data),
    .init_done          (init_done)
  );

  // WRITE COUNTS
  logic [15:0][WRITE_COUNT_BITS-1:0]  pending;
  logic                               response_valid;
  logic [3:0]                         response_id;
  logic                               cap_open;
  logic                               aw_issue;
  logic                               msi_start;
  logic                               aw_beat;
  logic [3:0]                         aw_beat_id;

  veq_ring_count u_count (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .finish_id      (finish_queue[3:0]),
    .finish_write   (finish_write),
    .finish_msi     (finish_msi),
    .write_issued   (aw_beat),
    .pending        (pending),
    .response_valid (response_valid),
    .response_id    (response_id),
    .cap_open       (cap_open),
    .error_count    (error_count)
  );

  // SYNC TABLE
  veq_ring_sync u_sync (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (finish_sync),
    .push_queue     (finish_queue),
    .push_sequence  (finish_sequence),
    .pending        (pending),
    .response_valid (response_valid),
    .response_id    (response_id),
    .sync_valid     (sync_valid),
    .sync_ready     (sync_ready),
    .sync_data      (sync_data),
    .crd_sync_done  (crd_sync_done)
  );

  // MSI TABLE
  logic        msi_ready;
  logic [45:0] msi_address;
  logic [31:0] msi_data;
  logic [3:0]  msi_id;

  veq_ring_msi u_msi (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (finish_msi),
    .push_address     (finish_msi_address),
    .push_data        (finish_msi_data),
    .push_id          (finish_queue[3:0]),
    .push_after_write (finish_write),
    .pending          (pending),
    .response_valid   (response_valid),
    .response_id      (response_id),
    .write_issued     (aw_beat),
    .write_id         (aw_beat_id),
    .pop              (msi_start),
    .room             (msi_room),
    .head_ready       (msi_ready),
    .head_address     (msi_address),
    .head_data        (msi_data),
    .head_id          (msi_id)
  );

  // ISSUE AND RETIREMENT
  logic       aw_space;
  logic [5:0] entry_slot;
  logic [5:0] aw_slot;
  logic [5:0] aw_tag;
  logic       w_space;
  logic       w_issue;
  logic [5:0] w_tag;
  logic       aw_accept;
  logic [5:0] aw_accept_tag;
  logic       w_accept;
  logic [5:0] w_accept_tag;

  veq_ring_issue u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .finish_valid  (finish_valid),
    .finish_tag    (finish_tag),
    .finish_write  (finish_write),
    .entry_slot    (entry_slot),
    .buffer_write  (buffer_write),
    .buffer_tag    (buffer_tag),
    .aw_space      (aw_space),
    .cap_open      (cap_open),
    .w_space       (w_space),
    .msi_ready     (msi_ready),
    .aw_accept     (aw_accept),
    .aw_accept_tag (aw_accept_tag),
    .w_accept      (w_accept),
    .w_accept_tag  (w_accept_tag),
    .aw_issue      (aw_issue),
    .aw_slot       (aw_slot),
    .aw_tag        (aw_tag),
    .w_issue       (w_issue),
    .w_tag         (w_tag),
    .msi_start     (msi_start),
    .crd_valid     (crd_valid)
  );

  // WRITE ADDRESS CHANNEL
  veq_ring_aw u_aw (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .entry_write   (finish_write),
    .entry_slot    (entry_slot),
    .entry_address (finish_address),
    .entry_id      (finish_queue[3:0]),
    .issue         (aw_issue),
    .issue_slot    (aw_slot),
    .issue_tag     (aw_tag),
    .msi_start     (msi_start),
    .msi_address   (msi_address),
    .msi_id        (msi_id),
    .space         (aw_space),
    .beat_valid    (aw_beat),
    .beat_id       (aw_beat_id),
    .accept        (aw_accept),
    .accept_tag    (aw_accept_tag),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awsize    (axi_awsize)
  );

  // WRITE DATA CHANNEL
  veq_ring_wdata u_wdata (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .buffer_write (buffer_write),
    .buffer_tag   (buffer_tag),
    .buffer_data  (buffer_data),
    .issue        (w_issue),
    .issue_tag    (w_tag),
    .msi_start    (msi_start),
    .msi_lane     (msi_address[2:0]),
    .msi_data     (msi_data),
    .space        (w_space),
    .accept       (w_accept),
    .accept_tag   (w_accept_tag),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast)
  );

endmodule
