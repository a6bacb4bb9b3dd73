// Four-state check of the top's control outputs from reset through idle and a few packets.
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import veq_pkg::*;
  import veq_tb_pkg::sensor_codes;

  localparam realtime CLK_PERIOD = 1.111;
  localparam realtime REF_PERIOD = 10.0;
  localparam int IDLE_CYCLES = 400;
  localparam int LIMIT_CYCLES = 3000;

  logic                     clk = 1'b0;
  logic                     sns_ref_clk = 1'b0;
  logic                     rst_n = 1'b1;
  logic                     ing_valid = 1'b0;
  logic                     ing_ready;
  logic [1:0]               ing_kind = '0;
  logic [KEY_BITS-1:0]      ing_key = '0;
  logic [DATA_BITS-1:0]     ing_data = '0;
  logic                     rsp_valid;
  logic                     rsp_ready = 1'b0;
  logic [RSP_BITS-1:0]      rsp_data;
  logic                     axi_awvalid;
  logic                     axi_awready = 1'b0;
  logic [AXI_ID_BITS-1:0]   axi_awid;
  logic [AXI_ADDR_BITS-1:0] axi_awaddr;
  logic [7:0]               axi_awlen;
  logic [2:0]               axi_awsize;
  logic [1:0]               axi_awburst;
  logic [3:0]               axi_awcache;
  logic [2:0]               axi_awprot;
  logic                     axi_wvalid;
  logic                     axi_wready = 1'b0;
  logic [DATA_BITS-1:0]     axi_wdata;
  logic [DATA_BITS/8-1:0]   axi_wstrb;
  logic                     axi_wlast;
  logic                     axi_bvalid = 1'b0;
  logic                     axi_bready;
  logic [AXI_ID_BITS-1:0]   axi_bid = '0;
  logic [1:0]               axi_bresp = '0;
  logic                     sync_valid;
  logic                     sync_ready = 1'b0;
  logic [SYNC_BITS-1:0]     sync_data;
  logic                     scan_en = 1'b0;
  logic                     test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]   scan_in = '0;
  logic [SCAN_CHAINS-1:0]   scan_out;

  veq_top dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REF_PERIOD / 2) sns_ref_clk = ~sns_ref_clk;

  // CONTROL OUTPUT CHECK
  // Sampled on every falling edge from the second rising edge after rst_n falls.
  int edges_since_reset = -1;
  int sampled = 0;
  int unknown = 0;
  int packets_sent = 0;
  int responses = 0;
  int writes = 0;
  int syncs = 0;

  always @(posedge clk) begin
    if (edges_since_reset >= 0) begin
      edges_since_reset <= edges_since_reset + 1;
    end
  end

  always @(negedge rst_n) begin
    edges_since_reset <= 0;
  end

  // Unknown outputs ahead of reset are counted to show that the simulation carries X.
  int unknown_before = 0;

  always @(negedge clk) begin
    if (edges_since_reset < 0 && (^{ing_ready, rsp_valid, axi_awvalid, axi_wvalid, axi_bready, sync_valid}) === 1'bx) begin
      unknown_before <= unknown_before + 1;
    end
  end

  always @(negedge clk) begin
    if (edges_since_reset >= 2) begin
      sampled <= sampled + 1;
      check("ing_ready", ing_ready);
      check("rsp_valid", rsp_valid);
      check("axi_awvalid", axi_awvalid);
      check("axi_wvalid", axi_wvalid);
      check("axi_bready", axi_bready);
      check("sync_valid", sync_valid);
    end
  end

  function automatic void check(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= 10) begin
        $display("XCHECK %s is %b %0d edges after rst_n fell", name, value, edges_since_reset);
      end
    end
  endfunction

  // AXI RESPONDER
  // Every accepted address is answered in order with OKAY once its ID reaches the head.
  logic [AXI_ID_BITS-1:0] pending_ids [0:63];
  int pending_head = 0;
  int pending_tail = 0;

  always @(posedge clk) begin
    if (axi_awvalid === 1'b1 && axi_awready) begin
      pending_ids[pending_tail % 64] <= axi_awid;
      pending_tail <= pending_tail + 1;
    end
    if (axi_wvalid === 1'b1 && axi_wready) begin
      writes <= writes + 1;
    end
    if (axi_bvalid && axi_bready === 1'b1) begin
      pending_head <= pending_head + 1;
    end
    if (rsp_valid === 1'b1 && rsp_ready) begin
      responses <= responses + 1;
    end
    if (sync_valid === 1'b1 && sync_ready) begin
      syncs <= syncs + 1;
    end
  end

  always @(negedge clk) begin
    axi_bvalid <= pending_head != pending_tail;
    axi_bid <= pending_ids[pending_head % 64];
  end

  // STIMULUS
  task automatic send(input logic [1:0] kind, input logic [KEY_BITS-1:0] key, input logic [DATA_BITS-1:0] data);
    @(negedge clk);
    ing_valid = 1'b1;
    ing_kind = kind;
    ing_key = key;
    ing_data = data;
    do begin
      @(posedge clk);
    end while (ing_ready !== 1'b1);
    @(negedge clk);
    ing_valid = 1'b0;
    ing_kind = '0;
    ing_key = '0;
    ing_data = '0;
    packets_sent++;
  endtask

  task automatic send_config(input logic [7:0] op, input logic [7:0] queue, input logic [KEY_BITS-1:0] key,
                             input logic [127:0] parameters);
    logic [DATA_BITS-1:0] data;
    data = '0;
    data[7:0] = op;
    data[15:8] = queue;
    data[255:128] = parameters;
    send(KIND_CONFIG, key, data);
  endtask

  logic [127:0] parameters;
  logic [KEY_BITS-1:0] key;

  initial begin
    for (int code = 0; code < 16; code++) begin
      sensor_codes[code] = 12'(code * 257);
    end

    // Unknown state first, then reset
    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.2 rst_n = 1'b1;

    // Idle with every ready low, then open
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    rsp_ready = 1'b1;
    sync_ready = 1'b1;
    axi_awready = 1'b1;
    axi_wready = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge clk);

    // Ring of queue 5 with MSIs, one table entry, records, a sync and reads
    parameters = '0;
    parameters[42:0] = 43'h0080_0000;
    parameters[46:43] = 4'd4;
    parameters[92:47] = 46'h0000_fee0_0000;
    parameters[124:93] = 32'h0000_0045;
    parameters[125] = 1'b1;
    parameters[126] = 1'b1;
    send_config(OP_RING_SETUP, 8'd5, '0, parameters);
    key = 40'h12_3456_7801;
    parameters = '0;
    parameters[11:0] = 12'h0a1;
    parameters[31:12] = 20'h0_0042;
    parameters[51:32] = 20'h0_0017;
    parameters[59:52] = 8'd5;
    send_config(OP_TABLE_INSERT, 8'd0, key, parameters);
    for (int record = 0; record < 4; record++) begin
      send(KIND_RECORD, key, {8{32'hc0de_0000 + 32'(record)}});
    end
    send(KIND_RECORD, 40'h99_0000_0003, {8{32'h5a5a_a5a5}});
    send(KIND_SYNC, 40'h0, {224'd0, 24'h00_0001, 8'd5});
    send_config(OP_QUEUE_READ, 8'd5, '0, '0);
    send_config(OP_WRITER_STATUS, 8'd0, '0, '0);
    send_config(OP_SENSOR_CONTROL, 8'd0, '0, 128'h1);
    send_config(OP_SENSOR_READ, 8'd0, '0, '0);
    rsp_ready = 1'b0;
    send_config(OP_BANK_COUNTERS, 8'd1, '0, '0);
    repeat (20) @(posedge clk);
    rsp_ready = 1'b1;
    repeat (200) @(posedge clk);

    $display("XCHECK %0d of 3 cycles before reset had an unknown control output", unknown_before);
    $display("XCHECK %0d cycles sampled, %0d packets, %0d responses, %0d write beats, %0d syncs",
             sampled, packets_sent, responses, writes, syncs);
    if (unknown == 0 && sampled > IDLE_CYCLES) begin
      $display("XCHECK PASS no X or Z on the control outputs");
    end else begin
      $display("XCHECK FAIL %0d samples of a control output were X or Z", unknown);
    end
    $finish;
  end

  initial begin
    repeat (LIMIT_CYCLES) @(posedge clk);
    $display("XCHECK FAIL watchdog after %0d cycles, %0d packets sent", LIMIT_CYCLES, packets_sent);
    $finish;
  end

endmodule
