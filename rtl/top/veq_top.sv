// Kettledrum-VEQ top: ingress, dispatch, four lookup banks, ring writer and sensor.
module veq_top
  import veq_pkg::*;
(
  input  logic                     clk,
  input  logic                     sns_ref_clk,
  input  logic                     rst_n,

  input  logic                     ing_valid,
  output logic                     ing_ready,
  input  logic [1:0]               ing_kind,
  input  logic [KEY_BITS-1:0]      ing_key,
  input  logic [DATA_BITS-1:0]     ing_data,

  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [RSP_BITS-1:0]      rsp_data,

  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [AXI_ID_BITS-1:0]   axi_awid,
  output logic [AXI_ADDR_BITS-1:0] axi_awaddr,
  output logic [7:0]               axi_awlen,
  output logic [2:0]               axi_awsize,
  output logic [1:0]               axi_awburst,
  output logic [3:0]               axi_awcache,
  output logic [2:0]               axi_awprot,
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  output logic [DATA_BITS-1:0]     axi_wdata,
  output logic [DATA_BITS/8-1:0]   axi_wstrb,
  output logic                     axi_wlast,
  input  logic                     axi_bvalid,
  output logic                     axi_bready,
  input  logic [AXI_ID_BITS-1:0]   axi_bid,
  input  logic [1:0]               axi_bresp,

  output logic                     sync_valid,
  input  logic                     sync_ready,
  output logic [SYNC_BITS-1:0]     sync_data,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int RING_CHAIN_LSB = TOP_CHAINS;
  localparam int BANK_CHAIN_LSB = TOP_CHAINS + RING_CHAINS;

  // RESET
  logic             reset_sync_n;
  logic             top_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic             ring_rst_n;

  veq_top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reset_sync_n (reset_sync_n),
    .top_rst_n    (top_rst_n),
    .bank_rst_n   (bank_rst_n),
    .ring_rst_n   (ring_rst_n)
  );

  // INGRESS AND SKID
  logic                 init_all;
  logic                 head_valid;
  logic [1:0]           head_kind;
  logic [KEY_BITS-1:0]  head_key;
  logic [DATA_BITS-1:0] head_data;
  logic                 head_update;
  logic                 head_sensor_control;
  logic                 head_sensor_read;
  logic                 packet_leave;

  veq_top_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .scan_en             (scan_en),
    .reset_sync_n        (reset_sync_n),
    .init_all            (init_all),
    .ing_valid           (ing_valid),
    .ing_ready           (ing_ready),
    .ing_kind            (ing_kind),
    .ing_key             (ing_key),
    .ing_data            (ing_data),
    .head_valid          (head_valid),
    .head_kind           (head_kind),
    .head_key            (head_key),
    .head_data           (head_data),
    .head_update         (head_update),
    .head_sensor_control (head_sensor_control),
    .head_sensor_read    (head_sensor_read),
    .head_leave          (packet_leave)
  );

  // FLOW CONTROL
  logic [BANKS:0]          init_done;
  logic                    crd_valid;
  logic                    crd_sync_done;
  logic                    response_accepted;
  logic                    token_leave;
  logic [TAG_BITS-1:0]     tag;
  logic [QUEUE_BITS-1:0]   token_queue;

  veq_top_flow u_flow (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .init_done         (init_done),
    .init_all          (init_all),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_update       (head_update),
    .crd_valid         (crd_valid),
    .crd_sync_done     (crd_sync_done),
    .response_accepted (response_accepted),
    .packet_leave      (packet_leave),
    .token_leave       (token_leave),
    .tag               (tag),
    .token_queue       (token_queue)
  );

  // SENSOR
  logic        sensor_enable;
  logic [5:0]  sensor_trim;
  logic        read_strobe;
  logic [11:0] code;
  logic        code_toggle;
  logic [11:0] captured_code;
  logic [7:0]  capture_count;

  veq_top_sensor_if u_sensor_if (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .control_write  (packet_leave & head_sensor_control),
    .control_enable (head_data[128]),
    .control_trim   (head_data[134:129]),
    .read_request   (packet_leave & head_sensor_read),
    .sensor_enable  (sensor_enable),
    .sensor_trim    (sensor_trim),
    .read_strobe    (read_strobe),
    .code           (code),
    .code_toggle    (code_toggle),
    .captured_code  (captured_code),
    .capture_count  (capture_count)
  );

  droop_sensor u_sensor (
    .clk         (clk),
    .ref_clk     (sns_ref_clk),
    .enable      (sensor_enable),
    .trim        (sensor_trim),
    .read_strobe (read_strobe),
    .code        (code),
    .code_toggle (code_toggle)
  );

  // DISPATCH REGISTER
  // The register in the west strip drives dsp_ of all four banks within their input budget, so the bus has no
  // station in the spine.
  logic [BANKS-1:0]     dsp_valid;
  logic [1:0]           dsp_kind;
  logic [TAG_BITS-1:0]  dsp_tag;
  logic [KEY_BITS-1:0]  dsp_key;
  logic [SET_BITS-1:0]  dsp_set;
  logic [DATA_BITS-1:0] dsp_data;

  veq_top_dispatch u_dispatch (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .scan_en             (scan_en),
    .packet_leave        (packet_leave),
    .token_leave         (token_leave),
    .tag                 (tag),
    .token_queue         (token_queue),
    .head_kind           (head_kind),
    .head_key            (head_key),
    .head_data           (head_data),
    .head_sensor_control (head_sensor_control),
    .head_sensor_read    (head_sensor_read),
    .sensor_code         (captured_code),
    .capture_count       (capture_count),
    .dispatch_valid      (dsp_valid),
    .dispatch_kind       (dsp_kind),
    .dispatch_tag        (dsp_tag),
    .dispatch_key        (dsp_key),
    .dispatch_set        (dsp_set),
    .dispatch_data       (dsp_data)
  );

  one_bank_per_packet: assert property (@(posedge clk) disable iff (!top_rst_n) ((dsp_valid & (dsp_valid - 1'b1)) == '0));

  // LOOKUP BANKS
  logic [BANKS-1:0]                 bank_ret_valid;
  logic [BANKS-1:0][1:0]            bank_ret_kind;
  logic [BANKS-1:0][TAG_BITS-1:0]   bank_ret_tag;
  logic [BANKS-1:0]                 bank_ret_kill;
  logic [BANKS-1:0][QUEUE_BITS-1:0] bank_ret_queue;
  logic [BANKS-1:0][DATA_BITS-1:0]  bank_ret_data;

  veq_bank u_bank0 (
    .clk       (clk),
    .rst_n     (bank_rst_n[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[BANK_CHAIN_LSB + 0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out  (scan_out[BANK_CHAIN_LSB + 0*BANK_CHAINS +: BANK_CHAINS]),
    .dsp_valid (dsp_valid[0]),
    .dsp_kind  (dsp_kind),
    .dsp_tag   (dsp_tag),
    .dsp_key   (dsp_key),
    .dsp_set   (dsp_set),
    .dsp_data  (dsp_data),
    .ret_valid (bank_ret_valid[0]),
    .ret_kind  (bank_ret_kind[0]),
    .ret_tag   (bank_ret_tag[0]),
    .ret_kill  (bank_ret_kill[0]),
    .ret_queue (bank_ret_queue[0]),
    .ret_data  (bank_ret_data[0]),
    .init_done (init_done[0])
  );

  veq_bank u_bank1 (
    .clk       (clk),
    .rst_n     (bank_rst_n[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[BANK_CHAIN_LSB + 1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out  (scan_out[BANK_CHAIN_LSB + 1*BANK_CHAINS +: BANK_CHAINS]),
    .dsp_valid (dsp_valid[1]),
    .dsp_kind  (dsp_kind),
    .dsp_tag   (dsp_tag),
    .dsp_key   (dsp_key),
    .dsp_set   (dsp_set),
    .dsp_data  (dsp_data),
    .ret_valid (bank_ret_valid[1]),
    .ret_kind  (bank_ret_kind[1]),
    .ret_tag   (bank_ret_tag[1]),
    .ret_kill  (bank_ret_kill[1]),
    .ret_queue (bank_ret_queue[1]),
    .ret_data  (bank_ret_data[1]),
    .init_done (init_done[1])
  );

  veq_bank u_bank2 (
    .clk       (clk),
    .rst_n     (bank_rst_n[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[BANK_CHAIN_LSB + 2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out  (scan_out[BANK_CHAIN_LSB + 2*BANK_CHAINS +: BANK_CHAINS]),
    .dsp_valid (dsp_valid[2]),
    .dsp_kind  (dsp_kind),
    .dsp_tag   (dsp_tag),
    .dsp_key   (dsp_key),
    .dsp_set   (dsp_set),
    .dsp_data  (dsp_data),
    .ret_valid (bank_ret_valid[2]),
    .ret_kind  (bank_ret_kind[2]),
    .ret_tag   (bank_ret_tag[2]),
    .ret_kill  (bank_ret_kill[2]),
    .ret_queue (bank_ret_queue[2]),
    .ret_data  (bank_ret_data[2]),
    .init_done (init_done[2])
  );

  veq_bank u_bank3 (
    .clk       (clk),
    .rst_n     (bank_rst_n[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[BANK_CHAIN_LSB + 3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out  (scan_out[BANK_CHAIN_LSB + 3*BANK_CHAINS +: BANK_CHAINS]),
    .dsp_valid (dsp_valid[3]),
    .dsp_kind  (dsp_kind),
    .dsp_tag   (dsp_tag),
    .dsp_key   (dsp_key),
    .dsp_set   (dsp_set),
    .dsp_data  (dsp_data),
    .ret_valid (bank_ret_valid[3]),
    .ret_kind  (bank_ret_kind[3]),
    .ret_tag   (bank_ret_tag[3]),
    .ret_kill  (bank_ret_kill[3]),
    .ret_queue (bank_ret_queue[3]),
    .ret_data  (bank_ret_data[3]),
    .init_done (init_done[3])
  );

  // RETURN MERGE AND STATION
  logic                  ret_valid;
  logic [1:0]            ret_kind;
  logic [TAG_BITS-1:0]   ret_tag;
  logic                  ret_kill;
  logic [QUEUE_BITS-1:0] ret_queue;
  logic [DATA_BITS-1:0]  ret_data;

  veq_top_return_merge u_return_merge (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .bank_valid (bank_ret_valid),
    .bank_kind  (bank_ret_kind),
    .bank_tag   (bank_ret_tag),
    .bank_kill  (bank_ret_kill),
    .bank_queue (bank_ret_queue),
    .bank_data  (bank_ret_data),
    .ret_valid  (ret_valid),
    .ret_kind   (ret_kind),
    .ret_tag    (ret_tag),
    .ret_kill   (ret_kill),
    .ret_queue  (ret_queue),
    .ret_data   (ret_data)
  );

  // RING WRITER
  logic                rrsp_valid;
  logic [RSP_BITS-1:0] rrsp_data;
  logic                ring_awvalid;
  logic                ring_wvalid;
  logic                ring_bready;
  logic                ring_sync_valid;

  veq_ring u_ring (
    .clk           (clk),
    .rst_n         (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[RING_CHAIN_LSB +: RING_CHAINS]),
    .scan_out      (scan_out[RING_CHAIN_LSB +: RING_CHAINS]),
    .ret_valid     (ret_valid),
    .ret_kind      (ret_kind),
    .ret_tag       (ret_tag),
    .ret_kill      (ret_kill),
    .ret_queue     (ret_queue),
    .ret_data      (ret_data),
    .crd_valid     (crd_valid),
    .crd_sync_done (crd_sync_done),
    .rrsp_valid    (rrsp_valid),
    .rrsp_data     (rrsp_data),
    .init_done     (init_done[BANKS]),
    .axi_awvalid   (ring_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr[AXI_ADDR_BITS-1:2]),
    .axi_awsize    (axi_awsize),
    .axi_wvalid    (ring_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (ring_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .sync_valid    (ring_sync_valid),
    .sync_ready    (sync_ready),
    .sync_data     (sync_data)
  );

  // The ring writer's reset arrives two edges after rst_n falls, and AXI wants valid low
  // throughout reset, so these four follow the asynchronous reset at once.
  assign axi_awvalid = ring_awvalid & reset_sync_n;
  assign axi_wvalid = ring_wvalid & reset_sync_n;
  assign axi_bready = ring_bready & reset_sync_n;
  assign sync_valid = ring_sync_valid & reset_sync_n;

  // FIXED AW FIELDS
  // Single INCR beats of a modifiable, non-secure write. The fields that are not 0 follow awvalid, which keeps
  // every AW output at 0 between beats.
  assign axi_awaddr[1:0] = 2'b00;
  assign axi_awlen = 8'd0;
  assign axi_awburst = {1'b0, axi_awvalid};
  assign axi_awcache = {2'b00, axi_awvalid, 1'b0};
  assign axi_awprot = {1'b0, axi_awvalid, 1'b0};

  // RESPONSES
  veq_top_response u_response (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .reset_sync_n      (reset_sync_n),
    .rrsp_valid        (rrsp_valid),
    .rrsp_data         (rrsp_data),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_data          (rsp_data),
    .response_accepted (response_accepted)
  );

  // SCAN
  // The top's own chains are stitched by the flow.
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
