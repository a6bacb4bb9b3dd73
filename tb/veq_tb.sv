// Self-checking top-level testbench of Kettledrum-VEQ.
module veq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import veq_pkg::*;
  import veq_ref_model::*;

  localparam int     RESET_GRACE = 2;      // every register is reset at the second edge after rst_n falls
  localparam int     INIT_LIMIT = 280;     // release to ing_ready: the 260-cycle sweep, the reset synchronizer and the registered ready
  localparam int     BREADY_LEAD = 2;      // axi_bready may rise this many cycles before ing_ready
  localparam int     LATENCY_LIMIT = 16;
  localparam real    THROUGHPUT_GOAL = 0.99;
  localparam longint CYCLE_LIMIT = 60000;  // below one round of token visits, which the model assumes
  localparam int     FULL_SET = 2 + STASH_ENTRIES + 1;  // keys of one set: both ways, the stash and one more
  localparam int     VISIT_START = 260;    // release to the visit of queue n, less 256 n
  localparam int     MSI_AFTER_RESPONSE = 16;  // response of a record to the AW of the MSI that it raised

  typedef struct {
    logic [1:0]   kind;
    logic [39:0]  key;
    logic [255:0] data;
    int           gap;
  } packet_t;

  typedef struct {
    bit               aw_done;
    bit               w_done;
    bit               known;
    bit               is_msi;
    bit               out_of_band;
    expected_record_t record;
    msi_candidate_t   msi;
    logic [255:0]     wdata;
    logic [31:0]      wstrb;
    logic             wlast;
    int               record_responses_at_w [16];
    int               msi_responses_at_w [16];
    int               msi_issued_at_w [16];
  } axi_write_t;

  typedef struct {
    longint       cycle;
    byte          channel;             // I ingress, A address, W data, B response, S sync completion
    logic [3:0]   id;
    logic [47:0]  address;             // a response carries the address of its write
    logic [2:0]   size;
    logic [31:0]  strobe;
    logic [255:0] data;
  } port_event_t;

  // CLOCKS AND RESET
  real    period_ns;
  logic   clk;
  logic   sns_ref_clk;
  logic   rst_n;
  longint cycle;

  // PORTS
  logic         ing_valid;
  logic         ing_ready;
  logic [1:0]   ing_kind;
  logic [39:0]  ing_key;
  logic [255:0] ing_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [63:0]  rsp_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         sync_valid;
  logic         sync_ready;
  logic [31:0]  sync_data;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  veq_top dut (
    .clk         (clk),
    .sns_ref_clk (sns_ref_clk),
    .rst_n       (rst_n),
    .ing_valid   (ing_valid),
    .ing_ready   (ing_ready),
    .ing_kind    (ing_kind),
    .ing_key     (ing_key),
    .ing_data    (ing_data),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .sync_valid  (sync_valid),
    .sync_ready  (sync_ready),
    .sync_data   (sync_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  veq_axi_slave u_slave (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp)
  );

  // BENCH STATE
  veq_model   model;
  string      test_name;
  int         seed;
  int         errors;
  packet_t    send_queue [$];
  packet_t    current;
  bit         current_valid;
  bit         idle_noise;              // drive random bits on the idle ingress
  int unsigned rsp_ready_percent;
  int unsigned sync_ready_percent;
  bit         rsp_hold;
  bit         sync_hold;
  bit         trace;                   // print every transfer

  // SCOREBOARD STATE
  axi_write_t writes [longint];
  longint     aw_index;
  longint     w_index;
  longint     id_pending [16][$];
  int         outstanding;             // addresses accepted without a response
  int         most_outstanding;
  int         record_responses [16];
  int         msi_responses [16];
  int         msi_issued [16];
  int         queue_responses [QUEUES];
  int         records_written;
  int         msis_written;
  int         syncs_completed;
  int         responses_checked;
  longint     reset_cycles;
  longint     release_cycle;
  bit         init_phase;
  longint     init_bready_cycle;
  bit         previous_rst_n;
  bit         previous_active;
  logic       previous_awvalid;
  logic       previous_awready;
  logic [71:0] previous_aw;
  logic       previous_wvalid;
  logic       previous_wready;
  logic [288:0] previous_w;
  logic       previous_rsp_valid;
  logic       previous_rsp_ready;
  logic [63:0] previous_rsp_data;
  logic       previous_sync_valid;
  logic       previous_sync_ready;
  logic [31:0] previous_sync_data;
  longint     aw_present_cycle;
  longint     last_stall_cycle;
  longint     last_msi_cycle;
  longint     last_cap_cycle;
  longint     aw_idle_cycle;           // last cycle without an address offered
  logic [47:0] write_address [longint];
  int         msi_overtakes;           // MSIs issued while an earlier MSI of the ID awaited its response
  logic [63:0] last_queue_read [QUEUES];

  // PORT LOG OF A DIRECTED CASE
  bit               log_ports;
  port_event_t      port_log [$];
  expected_record_t case_records [$];  // records that the model expects written, in acceptance order
  int               scenario;

  // FIGURES
  bit         measure;
  int         measured_records;
  longint     first_accept;
  longint     last_accept;
  int         latency_max;
  int         latency_samples;
  int         latency_histogram [64];
  longint     latency_worst_accept;
  int         queued_latency_max;      // including records queued behind an MSI or a stall
  longint     accepted_total;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    sns_ref_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #3.217;
        forever begin
          sns_ref_clk = ~sns_ref_clk;
          #5.0;
        end
      end
    join_none
  end

  // INGRESS AND READY DRIVERS
  // Bench inputs change on the falling edge, so that no clock-gated register inside the block
  // sees them move on the edge that samples them.
  always @(negedge clk) begin
    ing_valid <= current_valid;
    if (current_valid) begin
      ing_kind <= current.kind;
      ing_key <= current.key;
      ing_data <= current.data;
    end else if (idle_noise) begin
      ing_kind <= 2'($urandom());
      ing_key <= {8'($urandom()), $urandom()};
      ing_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
    rsp_ready <= !rsp_hold && ($urandom_range(99) < rsp_ready_percent);
    sync_ready <= !sync_hold && ($urandom_range(99) < sync_ready_percent);
  end

  // MONITOR
  always @(posedge clk) begin
    bit active;
    bit accepted;
    int serial;
    cycle = cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run passed %0d cycles", CYCLE_LIMIT));
      finish_run();
    end

    active = (rst_n === 1'b1);
    if (!active) begin
      reset_cycles++;
      if (reset_cycles > longint'(RESET_GRACE)) begin
        check_quiet("reset asserted");
        if (axi_bready !== 1'b0) begin
          fail("axi_bready high during reset");
        end
      end
    end else if (!previous_rst_n) begin
      release_cycle = cycle;
      model.release_cycle = cycle;
      init_phase = 1'b1;
      init_bready_cycle = 0;
      veq_tb_pkg::strobe_times.delete();
      veq_tb_pkg::strobe_enables.delete();
      veq_tb_pkg::strobe_trims.delete();
      veq_tb_pkg::toggle_times.delete();
      veq_tb_pkg::toggle_codes.delete();
    end

    if (active && init_phase) begin
      check_valids_low("initialization");
      if (axi_bready === 1'b1 && init_bready_cycle == 0) begin
        init_bready_cycle = cycle;
      end
      if (ing_ready === 1'b1) begin
        init_phase = 1'b0;
        if (init_bready_cycle != 0 && init_bready_cycle + longint'(BREADY_LEAD) < cycle) begin
          fail($sformatf("axi_bready high at cycle %0d, before the tables were cleared (ing_ready at %0d)",
                         init_bready_cycle, cycle));
        end
      end else if (cycle - release_cycle == longint'(INIT_LIMIT)) begin
        fail($sformatf("ing_ready still low %0d cycles after reset release", INIT_LIMIT));
      end
    end

    if (active && previous_active) begin
      check_stability();
    end

    if (active && !init_phase) begin
      if (axi_bready !== 1'b1) begin
        fail("axi_bready low out of reset");
      end
      if ((axi_awvalid && !axi_awready) || (axi_wvalid && !axi_wready)) begin
        last_stall_cycle = cycle;
      end
      if (outstanding >= WRITE_CAP - 4) begin
        last_cap_cycle = cycle;
      end
      if (!axi_awvalid) begin
        aw_idle_cycle = cycle;
      end
      if (sync_valid && !(previous_sync_valid && !previous_sync_ready)) begin
        sync_shown();
      end
      if (axi_awvalid && !(previous_awvalid && !previous_awready)) begin
        aw_present_cycle = cycle;
      end
      if (axi_awvalid && axi_awready) begin
        if (trace) begin
          $display("TRACE %0d AW %0d id %0d address %h size %0d", cycle, aw_index, axi_awid, axi_awaddr, axi_awsize);
        end
        log_event("A", axi_awid, axi_awaddr, axi_awsize, '0, '0);
        aw_handshake();
      end
      if (axi_wvalid && axi_wready) begin
        if (trace) begin
          $display("TRACE %0d W %0d strobe %h data %h", cycle, w_index, axi_wstrb, axi_wdata[63:0]);
        end
        log_event("W", 4'd0, '0, 3'd0, axi_wstrb, axi_wdata);
        w_handshake();
      end
      if (axi_bvalid && axi_bready) begin
        if (trace) begin
          $display("TRACE %0d B id %0d response %0d", cycle, axi_bid, axi_bresp);
        end
        b_handshake();
      end
      if (rsp_valid && rsp_ready) begin
        if (trace) begin
          $display("TRACE %0d RSP %h", cycle, rsp_data);
        end
        rsp_handshake();
      end
      if (trace && sync_valid && sync_ready) begin
        $display("TRACE %0d SYNC %h", cycle, sync_data);
      end
      if (sync_valid && sync_ready) begin
        log_event("S", 4'd0, '0, 3'd0, '0, 256'(sync_data));
        if (model.syncs.size() > 0) begin
          void'(model.syncs.pop_front());
        end
        syncs_completed++;
      end
    end

    // ingress
    accepted = active && ing_valid === 1'b1 && ing_ready === 1'b1;
    if (accepted) begin
      if (!current_valid) begin
        fail("bench: acceptance without a packet");
      end else begin
        if (trace) begin
          $display("TRACE %0d IN kind %0d key %h data %h", cycle, current.kind, current.key, current.data[31:0]);
        end
        log_event("I", 4'd0, '0, 3'd0, '0, current.data);
        serial = model.record_serial;
        model.process(current.kind, current.key, current.data, cycle);
        if (log_ports && model.record_serial != serial) begin
          case_records.push_back(model.records[model.records.size() - 1]);
        end
        accepted_total++;
        if (measure && current.kind == KIND_RECORD) begin
          if (measured_records == 0) begin
            first_accept = cycle;
          end
          last_accept = cycle;
          measured_records++;
        end
      end
      current_valid = 1'b0;
    end
    if (!current_valid && send_queue.size() > 0) begin
      if (send_queue[0].gap > 0) begin
        send_queue[0].gap--;
      end else begin
        current = send_queue.pop_front();
        current_valid = 1'b1;
      end
    end

    previous_rst_n = active;
    previous_active = active && !init_phase;
    previous_awvalid = axi_awvalid;
    previous_awready = axi_awready;
    previous_aw = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot};
    previous_wvalid = axi_wvalid;
    previous_wready = axi_wready;
    previous_w = {axi_wdata, axi_wstrb, axi_wlast};
    previous_rsp_valid = rsp_valid;
    previous_rsp_ready = rsp_ready;
    previous_rsp_data = rsp_data;
    previous_sync_valid = sync_valid;
    previous_sync_ready = sync_ready;
    previous_sync_data = sync_data;
  end

  // RESET VALUES
  // Every register takes its reset value at the second edge after rst_n falls. The ports are
  // sampled on the falling edge after it, so that no update at that rising edge is missed.
  // The count starts at the first release, since the power-on reset has no falling edge.
  int reset_edges;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      reset_edges <= 0;
    end else if (reset_edges >= 0) begin
      reset_edges <= reset_edges + 1;
    end
  end

  always @(negedge clk) begin
    if (trace && rst_n !== 1'b1) begin
      $display("TRACE %0d reset edge %0d ing_ready %b axi_bready %b", cycle, reset_edges, ing_ready, axi_bready);
    end
    if (rst_n !== 1'b1 && reset_edges >= RESET_GRACE) begin
      if (ing_ready !== 1'b0 || axi_bready !== 1'b0) begin
        fail($sformatf("ing_ready %b axi_bready %b %0d edges into reset", ing_ready, axi_bready, reset_edges));
      end
      check_valids_low("reset");
    end
  end

  // PORT RULES
  function automatic void check_quiet(input string phase);
    if (ing_ready !== 1'b0) begin
      fail($sformatf("ing_ready high during %s", phase));
    end
    check_valids_low(phase);
  endfunction

  function automatic void check_valids_low(input string phase);
    if (rsp_valid !== 1'b0 || sync_valid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) begin
      fail($sformatf("output valid during %s (rsp %b sync %b aw %b w %b)", phase, rsp_valid, sync_valid,
                     axi_awvalid, axi_wvalid));
    end
  endfunction

  // A valid that is not taken stays up with the same payload.
  function automatic void check_stability();
    if (previous_awvalid && !previous_awready) begin
      if (!axi_awvalid || previous_aw != {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot}) begin
        fail("AW changed or dropped before awready");
      end
    end
    if (previous_wvalid && !previous_wready) begin
      if (!axi_wvalid || previous_w != {axi_wdata, axi_wstrb, axi_wlast}) begin
        fail("W changed or dropped before wready");
      end
    end
    if (previous_rsp_valid && !previous_rsp_ready) begin
      if (!rsp_valid || previous_rsp_data != rsp_data) begin
        fail("response changed or dropped before rsp_ready");
      end
    end
    if (previous_sync_valid && !previous_sync_ready) begin
      if (!sync_valid || previous_sync_data != sync_data) begin
        fail("sync completion changed or dropped before sync_ready");
      end
    end
  endfunction

  // A sync completion is shown only after every earlier written record of its queue has its response.
  function automatic void sync_shown();
    expected_sync_t marker;
    if (model.syncs.size() == 0) begin
      fail($sformatf("unexpected sync completion %h", sync_data));
      return;
    end
    marker = model.syncs[0];
    if (sync_data !== marker.data) begin
      fail($sformatf("sync completion %h, expected %h", sync_data, marker.data));
    end
    if (queue_responses[marker.queue] < marker.records_before) begin
      fail($sformatf("sync of queue %0d completed with %0d of %0d earlier record writes answered",
                     marker.queue, queue_responses[marker.queue], marker.records_before));
    end
  endfunction

  function automatic void check_msi_order(input msi_candidate_t msi, input int record_done, input int msi_done,
                                          input int msi_sent);
    if (record_done < msi.records_before) begin
      fail($sformatf("MSI of queue %0d issued with %0d of %0d earlier record writes of ID %0d answered",
                     msi.queue, record_done, msi.records_before, msi.id));
    end
    // Every earlier write of the ID, earlier MSIs included, must have its response.
    if (msi_done != msi_sent) begin
      msi_overtakes++;
      fail($sformatf("MSI of queue %0d issued before the response of an earlier MSI of ID %0d", msi.queue, msi.id));
    end
  endfunction

  // PORT LOG
  function automatic void log_event(input byte channel, input logic [3:0] id,
                                    input logic [47:0] address, input logic [2:0] size, input logic [31:0] strobe,
                                    input logic [255:0] data);
    port_event_t entry;
    if (!log_ports) begin
      return;
    end
    entry.cycle = cycle;
    entry.channel = channel;
    entry.id = id;
    entry.address = address;
    entry.size = size;
    entry.strobe = strobe;
    entry.data = data;
    port_log.push_back(entry);
  endfunction

  // Cycle of the n-th address or response at an address, or -1
  function automatic longint event_at(input byte channel, input logic [47:0] address, input int occurrence = 0);
    int seen;
    seen = 0;
    foreach (port_log[i]) begin
      if (port_log[i].channel == channel && port_log[i].address == address) begin
        if (seen == occurrence) begin
          return port_log[i].cycle;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int event_count(input byte channel, input logic [47:0] address);
    event_count = 0;
    foreach (port_log[i]) begin
      if (port_log[i].channel == channel && port_log[i].address == address) begin
        event_count++;
      end
    end
  endfunction

  function automatic int channel_count(input byte channel);
    channel_count = 0;
    foreach (port_log[i]) begin
      channel_count += int'(port_log[i].channel == channel);
    end
  endfunction

  // Cycle of the data beat of a case record, or -1
  function automatic longint beat_at(input int record);
    foreach (port_log[i]) begin
      if (port_log[i].channel == "W" && port_log[i].strobe == '1 && port_log[i].data == case_records[record].data) begin
        return port_log[i].cycle;
      end
    end
    return -1;
  endfunction

  // Cycle in which both halves of a case record had been accepted, or -1
  function automatic longint written_at(input int record);
    longint address_cycle;
    longint data_cycle;
    address_cycle = event_at("A", case_records[record].address);
    data_cycle = beat_at(record);
    if (address_cycle < 0 || data_cycle < 0) begin
      return -1;
    end
    return (address_cycle > data_cycle) ? address_cycle : data_cycle;
  endfunction

  function automatic longint sync_at(input int queue, input logic [23:0] sequence_number);
    foreach (port_log[i]) begin
      if (port_log[i].channel == "S" && port_log[i].data[31:0] == {sequence_number, 8'(queue)}) begin
        return port_log[i].cycle;
      end
    end
    return -1;
  endfunction

  function automatic longint accepted_at(input int packet);
    int seen;
    seen = 0;
    foreach (port_log[i]) begin
      if (port_log[i].channel == "I") begin
        if (seen == packet) begin
          return port_log[i].cycle;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // Letters name the case's records in acceptance order (A, B, ...), M an MSI and ? anything else.
  function automatic string write_order(input byte channel);
    string order;
    string name;
    order = "";
    foreach (port_log[i]) begin
      if (port_log[i].channel == channel) begin
        name = "?";
        if ((channel == "A" && port_log[i].size == 3'd2) || (channel == "W" && port_log[i].strobe != '1)) begin
          name = "M";
        end
        foreach (case_records[k]) begin
          if (k < 26 && ((channel == "A" && port_log[i].size == 3'd5 && port_log[i].address == case_records[k].address) ||
                         (channel == "W" && port_log[i].strobe == '1 && port_log[i].data == case_records[k].data))) begin
            name = $sformatf("%c", 65 + k);
          end
        end
        order = {order, name};
      end
    end
    return order;
  endfunction

  function automatic logic [47:0] msi_byte_address(input int queue);
    msi_byte_address = {msi_address_of(queue), 2'b00};
  endfunction

  function automatic axi_write_t empty_write();
    axi_write_t write;
    write.aw_done = 1'b0;
    write.w_done = 1'b0;
    write.known = 1'b0;
    write.is_msi = 1'b0;
    write.out_of_band = 1'b0;
    write.wdata = '0;
    write.wstrb = '0;
    write.wlast = 1'b0;
    for (int id = 0; id < 16; id++) begin
      write.record_responses_at_w[id] = 0;
      write.msi_responses_at_w[id] = 0;
      write.msi_issued_at_w[id] = 0;
    end
    empty_write = write;
  endfunction

  function automatic void aw_handshake();
    axi_write_t       write;
    expected_record_t record;
    msi_candidate_t   msi;
    longint           number;
    int               latency;
    number = aw_index;
    aw_index++;
    if (writes.exists(number)) begin
      write = writes[number];
    end else begin
      write = empty_write();
    end
    write.aw_done = 1'b1;
    if (model.records.size() > 0 && axi_awaddr == model.records[0].address && axi_awid == model.records[0].id &&
        axi_awsize == 3'd5) begin
      record = model.records.pop_front();
      write.known = 1'b1;
      write.record = record;
      if (axi_awlen !== 8'd0 || axi_awburst !== 2'd1 || axi_awcache !== 4'd2 || axi_awprot !== 3'd2) begin
        fail($sformatf("record AW attributes len %0d burst %0d cache %0d prot %0d", axi_awlen, axi_awburst,
                       axi_awcache, axi_awprot));
      end
      latency = int'(aw_present_cycle - record.accept_cycle);
      if (latency > queued_latency_max) begin
        queued_latency_max = latency;
      end
      // A stall or an MSI beat leaves a backlog at the port until the address channel next runs idle.
      if (last_stall_cycle < record.accept_cycle && last_msi_cycle < record.accept_cycle &&
          last_cap_cycle < record.accept_cycle && last_stall_cycle < aw_idle_cycle &&
          last_msi_cycle < aw_idle_cycle) begin
        latency_samples++;
        latency_histogram[(latency < 63) ? latency : 63]++;
        if (latency > latency_max) begin
          latency_max = latency;
          latency_worst_accept = record.accept_cycle;
        end
      end
    end else if (axi_awsize == 3'd2 && model.match_msi(axi_awaddr, axi_awid, cycle, msi)) begin
      write.known = 1'b1;
      write.is_msi = 1'b1;
      write.out_of_band = msi.out_of_band;
      write.msi = msi;
      if (axi_awlen !== 8'd0) begin
        fail($sformatf("MSI AW length %0d", axi_awlen));
      end
      if (write.w_done) begin
        check_msi_order(msi, write.record_responses_at_w[msi.id], write.msi_responses_at_w[msi.id],
                        write.msi_issued_at_w[msi.id]);
      end else begin
        check_msi_order(msi, record_responses[msi.id], msi_responses[msi.id], msi_issued[msi.id]);
      end
      msi_issued[msi.id]++;
      last_msi_cycle = cycle;
    end else begin
      if (model.records.size() > 0) begin
        fail($sformatf("AW id %0d address %h size %0d, expected record of queue %0d at %h", axi_awid, axi_awaddr,
                       axi_awsize, model.records[0].queue, model.records[0].address));
        // Skip over expected records that the block never wrote, so that one loss reports once.
        for (int i = 1; i < model.records.size() && i < 16; i++) begin
          if (model.records[i].address == axi_awaddr && model.records[i].id == axi_awid) begin
            repeat (i) begin
              void'(model.records.pop_front());
            end
            write.known = 1'b1;
            write.record = model.records.pop_front();
            break;
          end
        end
      end else begin
        fail($sformatf("unexpected AW id %0d address %h size %0d", axi_awid, axi_awaddr, axi_awsize));
      end
    end
    id_pending[axi_awid].push_back(number);
    write_address[number] = axi_awaddr;
    outstanding++;
    if (outstanding > most_outstanding) begin
      most_outstanding = outstanding;
    end
    if (outstanding > WRITE_CAP) begin
      fail($sformatf("%0d writes wait for their response", outstanding));
    end
    if (write.w_done) begin
      check_write(write);
    end
    writes[number] = write;
  endfunction

  function automatic void w_handshake();
    axi_write_t write;
    longint     number;
    number = w_index;
    w_index++;
    if (writes.exists(number)) begin
      write = writes[number];
    end else begin
      write = empty_write();
      for (int id = 0; id < 16; id++) begin
        write.record_responses_at_w[id] = record_responses[id];
        write.msi_responses_at_w[id] = msi_responses[id];
        write.msi_issued_at_w[id] = msi_issued[id];
      end
    end
    write.w_done = 1'b1;
    write.wdata = axi_wdata;
    write.wstrb = axi_wstrb;
    write.wlast = axi_wlast;
    if (write.is_msi) begin
      last_msi_cycle = cycle;
    end
    if (write.aw_done) begin
      check_write(write);
    end
    writes[number] = write;
  endfunction

  // Both halves of a write have been accepted.
  function automatic void check_write(input axi_write_t write);
    int lane;
    if (!write.known) begin
      return;
    end
    if (write.wlast !== 1'b1) begin
      fail("wlast low on a single-beat write");
    end
    if (write.is_msi) begin
      lane = int'(write.msi.address[4:2]);
      if (write.wstrb !== (32'hF << (4 * lane))) begin
        fail($sformatf("MSI of queue %0d wstrb %h", write.msi.queue, write.wstrb));
      end
      if (write.wdata[32 * lane +: 32] !== write.msi.data) begin
        fail($sformatf("MSI of queue %0d data %h, expected %h", write.msi.queue, write.wdata[32 * lane +: 32],
                       write.msi.data));
      end
      if (!write.out_of_band) begin
        model.msi_issued();
      end
      msis_written++;
    end else begin
      if (write.wstrb !== '1) begin
        fail($sformatf("record wstrb %h", write.wstrb));
      end
      if (write.wdata !== write.record.data) begin
        fail($sformatf("record %0d of queue %0d data %h, expected %h", write.record.serial, write.record.queue,
                       write.wdata, write.record.data));
      end
      records_written++;
    end
  endfunction

  function automatic void b_handshake();
    longint     number;
    axi_write_t write;
    if (id_pending[axi_bid].size() == 0) begin
      fail($sformatf("bench: response for ID %0d with no write", axi_bid));
      return;
    end
    number = id_pending[axi_bid].pop_front();
    write = writes[number];
    log_event("B", axi_bid, write_address[number], 3'd0, '0, '0);
    write_address.delete(number);
    if (!write.aw_done || !write.w_done) begin
      fail($sformatf("bench: response for write %0d before its data", number));
    end
    if (write.known && write.is_msi) begin
      msi_responses[axi_bid]++;
    end else if (write.known) begin
      record_responses[axi_bid]++;
      queue_responses[write.record.queue]++;
    end
    if (axi_bresp != 2'b00) begin
      model.error_responses++;
    end
    writes.delete(number);
    outstanding--;
  endfunction

  function automatic void rsp_handshake();
    expected_response_t expected;
    int low;
    int high;
    int count;
    int timer;
    responses_checked++;
    if (model.responses.size() == 0) begin
      fail($sformatf("unexpected response %h", rsp_data));
      return;
    end
    expected = model.responses.pop_front();
    case (expected.check)
      CHECK_EXACT: begin
        if (rsp_data !== expected.word) begin
          fail($sformatf("response to op %h: %h, expected %h", expected.op, rsp_data, expected.word));
        end
      end
      CHECK_STATUS: begin
        if (rsp_data[63:48] !== expected.word[63:48] || rsp_data[31:0] !== expected.word[31:0] ||
            int'(rsp_data[47:32]) < expected.error_floor || int'(rsp_data[47:32]) > model.error_responses) begin
          fail($sformatf("writer status %h, expected %h with %0d to %0d error responses", rsp_data, expected.word,
                         expected.error_floor, model.error_responses));
        end
      end
      CHECK_QUEUE: begin
        last_queue_read[expected.queue] = rsp_data;
        count = int'(rsp_data[40:33]);
        timer = int'(rsp_data[46:41]);
        if (rsp_data[63:47] !== expected.word[63:47] || rsp_data[32:0] !== expected.word[32:0]) begin
          fail($sformatf("queue read of queue %0d: %h, expected %h", expected.queue, rsp_data, expected.word));
        end
        if (expected.count_known && (count < expected.count_low || count > expected.count_high)) begin
          fail($sformatf("queue read of queue %0d: count %0d, expected %0d to %0d", expected.queue, count,
                         expected.count_low, expected.count_high));
        end
        if (timer > 1 || (timer == 1 && !(expected.count_high > 0 || !expected.count_known) ) ||
            (timer == 1 && cycle < model.visit_earliest(int'(expected.queue)))) begin
          fail($sformatf("queue read of queue %0d: timer %0d without a token visit", expected.queue, timer));
        end
      end
      CHECK_SENSOR: begin
        check_sensor_read(expected);
      end
      default: ;
    endcase
  endfunction

  // The read returns the capture register as it was when the read reached dispatch, one cycle
  // ahead of the strobe at the sensor pin. A code is captured two or three cycles after its toggle.
  function automatic void check_sensor_read(input expected_response_t expected);
    int     index;
    int     low;
    int     high;
    bit     matched;
    realtime strobe;
    logic [11:0] code;
    index = expected.sensor_read;
    if (rsp_data[63:20] !== '0) begin
      fail($sformatf("sensor read response %h has status or stray payload", rsp_data));
    end
    if (index >= veq_tb_pkg::strobe_times.size()) begin
      fail($sformatf("sensor read %0d answered without a read strobe", index));
      return;
    end
    if (veq_tb_pkg::strobe_enables[index] !== expected.sensor_enable ||
        veq_tb_pkg::strobe_trims[index] !== expected.sensor_trim) begin
      fail($sformatf("sensor read %0d: enable %b trim %h at the sensor, expected %b %h", index,
                     veq_tb_pkg::strobe_enables[index], veq_tb_pkg::strobe_trims[index], expected.sensor_enable,
                     expected.sensor_trim));
    end
    strobe = veq_tb_pkg::strobe_times[index];
    low = 0;
    high = 0;
    foreach (veq_tb_pkg::toggle_times[i]) begin
      if (veq_tb_pkg::toggle_times[i] <= strobe - 6.0 * period_ns) begin
        low++;
      end
      if (veq_tb_pkg::toggle_times[i] < strobe - period_ns) begin
        high++;
      end
    end
    matched = 1'b0;
    for (int n = low; n <= high; n++) begin
      code = (n == 0) ? 12'd0 : veq_tb_pkg::toggle_codes[n - 1];
      if (rsp_data[19:12] == 8'(n) && rsp_data[11:0] == code) begin
        matched = 1'b1;
      end
    end
    if (!matched) begin
      fail($sformatf("sensor read %0d: count %0d code %h, expected %0d to %0d captures (last code %h)", index,
                     rsp_data[19:12], rsp_data[11:0], low, high,
                     (high == 0) ? 12'd0 : veq_tb_pkg::toggle_codes[high - 1]));
    end
  endfunction

  // RESET OF THE BENCH WITH THE BLOCK
  function automatic void bench_reset();
    model.reset(0);
    send_queue.delete();
    current_valid = 1'b0;
    writes.delete();
    write_address.delete();
    for (int id = 0; id < 16; id++) begin
      id_pending[id].delete();
      record_responses[id] = 0;
      msi_responses[id] = 0;
      msi_issued[id] = 0;
    end
    for (int q = 0; q < QUEUES; q++) begin
      queue_responses[q] = 0;
    end
    aw_index = 0;
    w_index = 0;
    outstanding = 0;
    reset_cycles = 0;
    init_phase = 1'b0;
  endfunction

  task automatic assert_reset(input int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    bench_reset();
    repeat (cycles) begin
      @(posedge clk);
    end
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_ready();
    while (!(rst_n === 1'b1 && !init_phase && previous_rst_n)) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || current_valid) begin
      @(negedge clk);
    end
  endtask

  function automatic bit busy();
    busy = send_queue.size() > 0 || current_valid || model.responses.size() > 0 || model.records.size() > 0 ||
           model.syncs.size() > 0 || writes.num() > 0 || outstanding > 0 || model.certain_msis() > 0;
  endfunction

  // Wait until every expected output has been seen and every write answered.
  task automatic drain(input int limit);
    int     quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < 100) begin
      @(negedge clk);
      quiet = busy() ? 0 : quiet + 1;
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("drain timed out: %0d packets to send, %0d responses, %0d records, %0d syncs, %0d MSIs, %0d writes unanswered",
                       send_queue.size() + int'(current_valid), model.responses.size(), model.records.size(),
                       model.syncs.size(), model.certain_msis(), outstanding));
        break;
      end
    end
    model.close_open_msis();
  endtask

  // SLAVE AND READY SETTINGS
  task automatic ports_open();
    veq_tb_pkg::aw_ready_percent = 100;
    veq_tb_pkg::w_ready_percent = 100;
    veq_tb_pkg::aw_stall = 1'b0;
    veq_tb_pkg::w_stall = 1'b0;
    veq_tb_pkg::alternate_stall = 1'b0;
    veq_tb_pkg::alternate_length = 4;
    veq_tb_pkg::aw_block_enable = 1'b0;
    veq_tb_pkg::aw_block_address = '0;
    veq_tb_pkg::b_delay_min = 1;
    veq_tb_pkg::b_delay_max = 6;
    veq_tb_pkg::b_hold_all = 1'b0;
    veq_tb_pkg::b_hold_ids = '0;
    veq_tb_pkg::b_error_percent = 0;
    veq_tb_pkg::b_spacing = 0;
    veq_tb_pkg::b_hold_addresses.delete();
    veq_tb_pkg::w_beat_limit = 1'b0;
    veq_tb_pkg::w_beats_left = 0;
    rsp_ready_percent = 100;
    sync_ready_percent = 100;
    rsp_hold = 1'b0;
    sync_hold = 1'b0;
  endtask

  // PACKETS
  function automatic logic [39:0] make_key(input int bank, input int set, input logic [29:0] salt);
    logic [39:0] key;
    key[39:10] = salt;
    key[9:0] = {8'(set), 2'(bank)} ^ key[19:10] ^ key[29:20] ^ key[39:30];
    make_key = key;
  endfunction

  function automatic logic [255:0] random_body();
    random_body = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [42:0] base_of(input int queue);
    base_of = 43'((48'h1000_0000_0000 + (48'(queue) << 20)) >> 5);
  endfunction

  function automatic logic [45:0] msi_address_of(input int queue);
    msi_address_of = 46'((48'h0000_FEE0_0000 | (48'(queue) << 8) | (48'(queue % 8) << 2)) >> 2);
  endfunction

  function automatic logic [31:0] msi_data_of(input int queue);
    msi_data_of = 32'h4D50_0000 | 32'(queue);
  endfunction

  task automatic send(input logic [1:0] kind, input logic [39:0] key, input logic [255:0] data, input int gap = 0);
    packet_t packet;
    packet.kind = kind;
    packet.key = key;
    packet.data = data;
    packet.gap = gap;
    send_queue.push_back(packet);
  endtask

  task automatic send_config(input logic [7:0] op, input logic [7:0] queue, input logic [39:0] key,
                             input logic [127:0] parameters, input int gap = 0);
    logic [255:0] data;
    data = '0;
    data[7:0] = op;
    data[15:8] = queue;
    data[255:128] = parameters;
    send(KIND_CONFIG, key, data, gap);
  endtask

  task automatic send_record(input logic [39:0] key, input int gap = 0);
    send(KIND_RECORD, key, random_body(), gap);
  endtask

  task automatic send_sync(input int queue, input logic [23:0] sequence_number, input int gap = 0);
    send(KIND_SYNC, 40'($urandom()), {224'($urandom()), sequence_number, 8'(queue)}, gap);
  endtask

  task automatic insert(input logic [39:0] key, input int queue, input int gap = 0);
    logic [127:0] parameters;
    parameters = '0;
    parameters[11:0] = 12'($urandom());
    parameters[31:12] = 20'($urandom());
    parameters[51:32] = 20'($urandom());
    parameters[59:52] = 8'(queue);
    send_config(OP_TABLE_INSERT, 8'($urandom()), key, parameters, gap);
  endtask

  // fields are {queue, virtual PASID, virtual stream ID, VM ID}
  task automatic insert_fields(input logic [39:0] key, input logic [59:0] fields, input int gap = 0);
    send_config(OP_TABLE_INSERT, 8'($urandom()), key, {68'd0, fields}, gap);
  endtask

  task automatic ring_setup(input int queue, input int log2_size, input bit msi_enable = 1'b1,
                            input bit ring_enable = 1'b1, input int gap = 0);
    ring_setup_at(queue, log2_size, base_of(queue), msi_address_of(queue), msi_data_of(queue), msi_enable,
                  ring_enable, gap);
  endtask

  task automatic ring_setup_at(input int queue, input int log2_size, input logic [42:0] base,
                               input logic [45:0] msi_address, input logic [31:0] msi_data,
                               input bit msi_enable = 1'b1, input bit ring_enable = 1'b1, input int gap = 0);
    logic [127:0] parameters;
    parameters = '0;
    parameters[42:0] = base;
    parameters[46:43] = 4'(log2_size);
    parameters[92:47] = msi_address;
    parameters[124:93] = msi_data;
    parameters[125] = msi_enable;
    parameters[126] = ring_enable;
    send_config(OP_RING_SETUP, 8'(queue), 40'($urandom()), parameters, gap);
  endtask

  task automatic coalesce(input int queue, input int count_threshold, input int timer_limit, input int gap = 0);
    logic [127:0] parameters;
    parameters = '0;
    parameters[7:0] = 8'(count_threshold);
    parameters[13:8] = 6'(timer_limit);
    send_config(OP_COALESCE_SETUP, 8'(queue), 40'($urandom()), parameters, gap);
  endtask

  task automatic consumer_index(input int queue, input int index, input int gap = 0);
    send_config(OP_CONSUMER_INDEX, 8'(queue), 40'($urandom()), 128'(index), gap);
  endtask

  task automatic queue_read(input int queue, input int gap = 0);
    send_config(OP_QUEUE_READ, 8'(queue), 40'($urandom()), 128'($urandom()), gap);
  endtask

  task automatic simple_op(input logic [7:0] op, input int queue = 0, input int gap = 0);
    send_config(op, 8'(queue), 40'($urandom()), '0, gap);
  endtask

  task automatic bank_counters(input int bank, input int gap = 0);
    send_config(OP_BANK_COUNTERS, 8'($urandom()), 40'(bank), '0, gap);
  endtask

  task automatic key_op(input logic [7:0] op, input logic [39:0] key, input int gap = 0);
    send_config(op, 8'($urandom()), key, '0, gap);
  endtask

  task automatic sensor_control(input bit enable, input logic [5:0] trim, input int gap = 0);
    send_config(OP_SENSOR_CONTROL, 8'd0, 40'($urandom()), {121'd0, trim, enable}, gap);
  endtask

  // Ring, coalescing and one key of a queue
  task automatic standard_queue(input int queue, input int log2_size, input int count_threshold,
                                output logic [39:0] key);
    key = make_key(queue % 4, (queue * 37 + 11) % 256, 30'($urandom()));
    ring_setup(queue, log2_size);
    coalesce(queue, count_threshold, 0);
    insert(key, queue);
  endtask

  // Address of the next write of a queue, from the model after everything sent has been accepted.
  function automatic logic [47:0] next_address(input int queue);
    next_address = {model.ring_base[queue], 5'd0} +
                   (48'(model.producer[queue] & 16'((32'd1 << model.ring_log2[queue]) - 1)) << 5);
  endfunction

  // TESTS
  task automatic test_workload();
    logic [39:0] keys [4][16];
    ports_open();
    veq_tb_pkg::b_delay_min = 2;
    veq_tb_pkg::b_delay_max = 10;
    idle_noise = 1'b0;
    for (int q = 0; q < 16; q++) begin
      ring_setup(q, 12);
      coalesce(q, 255, 0);
    end
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 16; j++) begin
        keys[b][j] = make_key(b, 16 * j + 5 * b, 30'($urandom()));
        insert(keys[b][j], j);
      end
    end
    drain(4000);

    // Queue j starts with a count of 16 j, so that with records in turn over the 16 queues
    // one MSI falls every 256 records.
    for (int j = 1; j < 16; j++) begin
      for (int k = 0; k < 16 * j; k++) begin
        send_record(keys[k % 4][j]);
      end
    end
    drain(4000);
    wait_cycles(UPDATE_HOLD + 4);

    measure = 1'b1;
    for (int i = 0; i < 1536; i++) begin
      send_record(keys[$urandom_range(3)][i % 16]);
    end
    for (int i = 0; i < 1280; i++) begin
      send_record(keys[2][i % 16]);
    end
    for (int i = 0; i < 1280; i++) begin
      send_record(keys[(i % 2 == 0) ? 0 : 3][i % 16]);
    end
    wait_sent();
    measure = 1'b0;

    for (int q = 0; q < 16; q++) begin
      send_sync(q, 24'(q + 1));
    end
    for (int q = 0; q < 16; q += 5) begin
      queue_read(q);
    end
    simple_op(OP_WRITER_STATUS);
    for (int b = 0; b < 4; b++) begin
      bank_counters(b);
    end
    drain(3000);
    report_figures();
  endtask

  task automatic report_figures();
    real rate;
    if (measured_records < 4096) begin
      fail($sformatf("only %0d records measured", measured_records));
      rate = 0.0;
    end else begin
      rate = real'(measured_records) / real'(last_accept - first_accept + 1);
    end
    $display("FIGURE records_per_cycle %0.4f", rate);
    if (latency_samples == 0) begin
      fail("no record met the conditions for a latency sample");
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("NOTE %0d records over %0d cycles, %0d latency samples, %0d MSIs", measured_records,
             last_accept - first_accept + 1, latency_samples, msis_written);
    for (int i = 0; i < 64; i++) begin
      if (latency_histogram[i] != 0) begin
        $display("NOTE latency %0d cycles: %0d records", i, latency_histogram[i]);
      end
    end
    $display("NOTE worst latency for the record accepted at cycle %0d", latency_worst_accept);
    $display("NOTE largest latency of any record, queued behind MSIs included: %0d cycles", queued_latency_max);
    if (rate < THROUGHPUT_GOAL) begin
      fail($sformatf("records_per_cycle %0.4f below %0.2f", rate, THROUGHPUT_GOAL));
    end
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency_cycles %0d above %0d", latency_max, LATENCY_LIMIT));
    end
  endtask

  task automatic test_reset();
    logic [39:0] keys [8];
    logic [39:0] old_key;
    int          waited;
    int          strobes;
    ports_open();
    for (int q = 0; q < 8; q++) begin
      standard_queue(q, 8, (q == 3) ? 1 : 0, keys[q]);
    end
    sensor_control(1'b1, 6'h15);
    drain(2000);

    // traffic with writes in every state
    veq_tb_pkg::aw_ready_percent = 60;
    veq_tb_pkg::w_ready_percent = 45;
    veq_tb_pkg::b_delay_min = 5;
    veq_tb_pkg::b_delay_max = 40;
    veq_tb_pkg::b_hold_ids = 16'h00F0;
    for (int i = 0; i < 150; i++) begin
      send_record(keys[$urandom_range(7)], $urandom_range(1));
      if (i % 10 == 9) begin
        send_sync($urandom_range(7), 24'(i));
      end
      if (i % 25 == 0) begin
        queue_read($urandom_range(7));
      end
    end
    waited = 0;
    while (!(outstanding >= 4 && aw_index != w_index && model.records.size() > 0 && send_queue.size() > 20) &&
           waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 3000) begin
      fail("bench: no moment with address, data and response all outstanding");
    end
    $display("NOTE reset at cycle %0d with %0d writes unanswered, %0d addresses and %0d data beats accepted",
             cycle, outstanding, aw_index, w_index);

    old_key = keys[2];
    fork
      assert_reset(14);
      begin
        @(negedge rst_n);
        #0.01;
        ports_open();
        // The first packet is on the pins from the reset on and must wait for ing_ready.
        send_record(old_key);
        key_op(OP_ENTRY_READ, old_key);
        queue_read(2);
        queue_read(3);
        bank_counters(2);
        simple_op(OP_WRITER_STATUS);
        simple_op(OP_SENSOR_READ);
        send(2'd3, 40'($urandom()), random_body());
        send_sync(2, 24'h00AB);
      end
    join
    drain(2000);

    // traffic after the reset
    for (int q = 0; q < 8; q++) begin
      standard_queue(q, 6, (q % 2 == 1) ? 2 : 0, keys[q]);
    end
    veq_tb_pkg::aw_ready_percent = 80;
    veq_tb_pkg::w_ready_percent = 80;
    veq_tb_pkg::b_delay_max = 20;
    for (int i = 0; i < 200; i++) begin
      send_record(keys[$urandom_range(7)]);
      if (i % 20 == 19) begin
        send_sync($urandom_range(7), 24'(i));
      end
    end
    for (int q = 0; q < 8; q++) begin
      queue_read(q);
    end
    drain(4000);

    // a reset while the sensor converts: the code that ends during reset is not counted
    sensor_control(1'b1, 6'h2C);
    simple_op(OP_SENSOR_READ);
    drain(500);
    strobes = veq_tb_pkg::strobe_times.size();
    simple_op(OP_SENSOR_READ);
    while (veq_tb_pkg::strobe_times.size() == strobes) begin
      @(negedge clk);
    end
    fork
      assert_reset(60);
      begin
        @(negedge rst_n);
        #0.01;
        simple_op(OP_SENSOR_READ);
        send_record(old_key);
        simple_op(OP_SENSOR_READ, 0, 80);
      end
    join
    drain(1000);

    // A reset with test_mode high goes around the synchronizer. test_mode falls only once
    // the synchronizer has released too, or its output would reset the block again.
    test_mode = 1'b1;
    fork
      assert_reset(10);
      begin
        @(negedge rst_n);
        #0.01;
        send_record(old_key);
        queue_read(2);
      end
    join
    drain(1000);
    test_mode = 1'b0;
    send_record(old_key);
    bank_counters(int'(key_hash(old_key) & 10'd3));
    drain(500);
  endtask

  task automatic test_backpressure();
    logic [39:0] keys [8];
    int          choice;
    ports_open();
    for (int q = 0; q < 8; q++) begin
      standard_queue(q, 10, (q % 3 == 0) ? 4 : 0, keys[q]);
    end
    drain(2000);

    // random stalls on every ready and gaps on the ingress
    veq_tb_pkg::aw_ready_percent = 55;
    veq_tb_pkg::w_ready_percent = 55;
    veq_tb_pkg::b_delay_min = 0;
    veq_tb_pkg::b_delay_max = 24;
    rsp_ready_percent = 40;
    sync_ready_percent = 40;
    for (int i = 0; i < 500; i++) begin
      choice = $urandom_range(99);
      if (choice < 70) begin
        send_record(keys[$urandom_range(7)], $urandom_range(3) == 0 ? $urandom_range(4) : 0);
      end else if (choice < 80) begin
        send_sync($urandom_range(7), 24'(i));
      end else if (choice < 90) begin
        queue_read($urandom_range(7));
      end else if (choice < 93) begin
        simple_op(OP_WRITER_STATUS);
      end else begin
        send_record(make_key($urandom_range(3), $urandom_range(255), 30'($urandom())));
      end
    end
    wait_sent();

    // long address stalls with the data channel open
    veq_tb_pkg::aw_ready_percent = 100;
    veq_tb_pkg::w_ready_percent = 100;
    rsp_ready_percent = 100;
    sync_ready_percent = 100;
    veq_tb_pkg::aw_stall = 1'b1;
    for (int i = 0; i < 120; i++) begin
      send_record(keys[$urandom_range(7)]);
      if (i % 30 == 29) begin
        send_sync($urandom_range(7), 24'(1000 + i));
      end
    end
    wait_cycles(400);
    veq_tb_pkg::aw_stall = 1'b0;
    wait_sent();
    wait_cycles(50);

    // long data stalls with the address channel open
    veq_tb_pkg::w_stall = 1'b1;
    for (int i = 0; i < 100; i++) begin
      send_record(keys[$urandom_range(7)]);
    end
    wait_cycles(300);
    veq_tb_pkg::w_stall = 1'b0;
    wait_sent();

    // alternating address and data stalls
    veq_tb_pkg::alternate_stall = 1'b1;
    for (int length = 1; length <= 5; length += 2) begin
      veq_tb_pkg::alternate_length = length;
      for (int i = 0; i < 120; i++) begin
        send_record(keys[$urandom_range(7)]);
      end
      send_sync($urandom_range(7), 24'(2000 + length));
      wait_sent();
    end
    veq_tb_pkg::alternate_stall = 1'b0;
    for (int q = 0; q < 8; q++) begin
      queue_read(q);
    end
    drain(6000);
  endtask

  task automatic test_overflow();
    logic [39:0] key5;
    logic [39:0] key6;
    logic [39:0] key12;
    ports_open();
    standard_queue(5, 2, 0, key5);
    key6 = make_key(1, 200, 30'($urandom()));
    ring_setup(6, 4, 1'b1, 1'b0);
    insert(key6, 6);
    drain(1000);

    // fill the ring of size 4 and keep sending
    for (int i = 0; i < 7; i++) begin
      send_record(key5);
    end
    send_sync(5, 24'h55);
    queue_read(5);
    simple_op(OP_WRITER_STATUS);
    drain(1000);

    // consumer index then a record in the next cycle
    consumer_index(5, 2);
    send_record(key5);
    send_record(key5);
    send_record(key5);
    queue_read(5);
    simple_op(OP_OVERFLOW_CLEAR, 5);
    queue_read(5);
    send_record(key5);
    drain(1000);

    // disabled ring, and error responses counted
    veq_tb_pkg::b_error_percent = 50;
    for (int i = 0; i < 3; i++) begin
      send_record(key6);
    end
    consumer_index(5, 6);
    for (int i = 0; i < 6; i++) begin
      send_record(key5);
    end
    simple_op(OP_WRITER_STATUS);
    drain(1000);
    veq_tb_pkg::b_error_percent = 0;
    simple_op(OP_WRITER_STATUS);

    // a new ring setup restarts the queue
    ring_setup(5, 3);
    send_record(key5);
    queue_read(5);
    for (int i = 0; i < 12; i++) begin
      send_record(key5);
    end
    send_sync(5, 24'h56);
    simple_op(OP_OVERFLOW_CLEAR, 5);
    consumer_index(5, 8);
    send_record(key5);
    queue_read(5);
    simple_op(OP_WRITER_STATUS);
    drain(1000);

    // the count stops at 255 with count interrupts off
    standard_queue(12, 9, 0, key12);
    for (int i = 0; i < 260; i++) begin
      send_record(key12);
    end
    queue_read(12);
    drain(2000);
  endtask

  task automatic test_table();
    logic [39:0] same_set [19];
    logic [39:0] key;
    logic [39:0] other;
    logic [39:0] full_keys [FULL_SET];
    logic [59:0] full_fields [FULL_SET];
    ports_open();
    ring_setup(9, 8);
    ring_setup(10, 8);
    for (int i = 0; i < 19; i++) begin
      same_set[i] = make_key(1, 77, 30'(32'h1000 + i * 977));
    end

    // two ways, then the stash
    for (int i = 0; i < 18; i++) begin
      insert(same_set[i], 9);
    end
    insert(same_set[18], 10);
    bank_counters(1);
    key_op(OP_ENTRY_READ, same_set[0]);
    key_op(OP_ENTRY_READ, same_set[1]);
    key_op(OP_ENTRY_READ, same_set[10]);
    key_op(OP_ENTRY_READ, same_set[18]);
    send_record(same_set[10]);
    send_record(same_set[0]);
    send_record(same_set[1]);
    send_record(same_set[17]);
    send_record(same_set[18]);
    drain(2000);

    // delete and insert again
    key_op(OP_TABLE_DELETE, same_set[0]);
    send_record(same_set[0]);
    key_op(OP_ENTRY_READ, same_set[0]);
    key_op(OP_TABLE_DELETE, same_set[0]);
    insert(same_set[18], 10);
    send_record(same_set[18]);
    insert(same_set[1], 10);
    send_record(same_set[1]);
    insert(same_set[5], 10);
    send_record(same_set[5]);
    key_op(OP_TABLE_DELETE, same_set[3]);
    send_record(same_set[3]);
    insert(same_set[0], 9);
    bank_counters(1);
    drain(2000);

    // an insert and a record for its key in the next cycle, and the same after a delete
    for (int i = 0; i < 4; i++) begin
      key = make_key(i, 130 + i, 30'($urandom()));
      insert(key, 9 + (i % 2));
      send_record(key);
      send_record(key);
      key_op(OP_TABLE_DELETE, key);
      send_record(key);
      insert(key, 10);
      insert(key, 9);
      send_record(key);
    end

    // two inserts of one key back to back, then the record
    other = make_key(2, 9, 30'($urandom()));
    insert(other, 10);
    insert(other, 9);
    send_record(other);
    key_op(OP_ENTRY_READ, other);
    for (int b = 0; b < 4; b++) begin
      bank_counters(b);
    end
    drain(2000);

    // Both ways and the whole stash of one set in every bank, then one insert too many.
    // The second round takes the complement of every key, which hashes to the same set,
    // and of every field, so that each stored bit is seen at 0 and at 1.
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < FULL_SET; i++) begin
        full_keys[i] = make_key(b, 60 + b, 30'($urandom()));
        full_fields[i] = {8'(9 + i % 2), $urandom(), 20'($urandom())};
      end
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < FULL_SET; i++) begin
          insert_fields(full_keys[i], full_fields[i]);
        end
        bank_counters(b);
        for (int i = 0; i < FULL_SET; i++) begin
          key_op(OP_ENTRY_READ, full_keys[i]);
        end
        if (round == 0) begin
          for (int i = 0; i < FULL_SET; i++) begin
            send_record(full_keys[i]);
          end
        end
        for (int i = 0; i < FULL_SET; i++) begin
          key_op(OP_TABLE_DELETE, full_keys[i]);
        end
        bank_counters(b);
        for (int i = 0; i < FULL_SET; i++) begin
          full_keys[i] = ~full_keys[i];
          full_fields[i] = ~full_fields[i];
        end
      end
      drain(4000);
    end
  endtask

  task automatic test_errors();
    logic [39:0]  good;
    logic [39:0]  spare;
    logic [39:0]  raw_key;
    logic [127:0] entry;
    ports_open();
    ring_setup(3, 8);
    good = make_key(2, 40, 30'($urandom()));
    insert(good, 3);
    drain(1000);

    // misses in every bank
    for (int i = 0; i < 24; i++) begin
      send_record(make_key(i % 4, $urandom_range(255), 30'($urandom())));
    end
    for (int b = 0; b < 4; b++) begin
      bank_counters(b);
    end

    // a way with a bad parity bit
    raw_key = make_key(2, 40, 30'($urandom()));
    entry = veq_model::make_entry(raw_key, 12'h123, 20'h45678, 20'h9ABCD, 8'd3);
    entry[ENTRY_PARITY] = ~entry[ENTRY_PARITY];
    send(KIND_CONFIG, raw_key, {entry, 111'd0, 1'b1, 8'd0, OP_ENTRY_WRITE});
    send_record(good);
    key_op(OP_ENTRY_READ, good);
    key_op(OP_ENTRY_READ, raw_key);
    bank_counters(2);
    send_record(raw_key);
    bank_counters(2);
    send_record(make_key(2, 40, 30'($urandom())));
    bank_counters(2);

    // the bad way counts as free
    spare = make_key(2, 40, 30'($urandom()));
    insert(spare, 3);
    send_record(good);
    send_record(spare);
    key_op(OP_ENTRY_READ, good);

    // an entry written raw with good parity is found
    raw_key = make_key(0, 99, 30'($urandom()));
    entry = veq_model::make_entry(raw_key, 12'hABC, 20'h12345, 20'h6789A, 8'd3);
    send(KIND_CONFIG, raw_key, {entry, 111'd0, 1'b1, 8'd0, OP_ENTRY_WRITE});
    send_record(raw_key);
    key_op(OP_ENTRY_READ, raw_key);

    // a bad parity bit in way 0, and error responses on the way out
    veq_tb_pkg::b_error_percent = 40;
    raw_key = make_key(3, 41, 30'($urandom()));
    insert(raw_key, 3);
    spare = make_key(3, 41, 30'($urandom()));
    insert(spare, 3);
    send_record(raw_key);
    entry = veq_model::make_entry(raw_key, 12'h321, 20'h0F0F0, 20'hA0A0A, 8'd3);
    entry[5] = ~entry[5];
    send(KIND_CONFIG, raw_key, {entry, 111'd0, 1'b0, 8'd0, OP_ENTRY_WRITE});
    send_record(spare);
    key_op(OP_ENTRY_READ, spare);
    bank_counters(3);
    insert(make_key(3, 41, 30'($urandom())), 3);
    send_record(spare);
    for (int i = 0; i < 8; i++) begin
      send_record(good);
    end
    simple_op(OP_WRITER_STATUS);
    drain(1000);
    veq_tb_pkg::b_error_percent = 0;
    simple_op(OP_WRITER_STATUS);

    // one key in two places: way 0 wins, and a delete clears both
    raw_key = make_key(1, 17, 30'($urandom()));
    insert(raw_key, 3);
    entry = veq_model::make_entry(raw_key, 12'h777, 20'h77777, 20'h77777, 8'd3);
    send(KIND_CONFIG, raw_key, {entry, 111'd0, 1'b1, 8'd0, OP_ENTRY_WRITE});
    send_record(raw_key);
    key_op(OP_ENTRY_READ, raw_key);
    key_op(OP_TABLE_DELETE, raw_key);
    send_record(raw_key);
    key_op(OP_ENTRY_READ, raw_key);
    drain(1000);

    // unknown opcodes, absent keys and a reserved kind
    simple_op(8'h00);
    simple_op(8'h06);
    simple_op(8'h16);
    simple_op(8'h22);
    simple_op(8'hFF);
    key_op(OP_TABLE_DELETE, make_key(3, 3, 30'($urandom())));
    key_op(OP_ENTRY_READ, make_key(1, 3, 30'($urandom())));
    send(2'd3, 40'($urandom()), random_body());
    send(2'd3, good, random_body());
    for (int b = 0; b < 4; b++) begin
      bank_counters(b);
    end
    simple_op(OP_WRITER_STATUS);
    drain(2000);

    // Raw entries of a key and of its complement, which hashes to the same set, so that
    // each key bit of a lookup is seen at 0 and at 1.
    for (int b = 0; b < 4; b++) begin
      raw_key = make_key(b, 150 + b, 30'($urandom()));
      entry = veq_model::make_entry(raw_key, 12'($urandom()), 20'($urandom()), 20'($urandom()), 8'd3);
      send(KIND_CONFIG, raw_key, {entry, 111'd0, 1'b0, 8'd0, OP_ENTRY_WRITE});
      entry = veq_model::make_entry(~raw_key, ~entry[ENTRY_VM_LSB +: VM_BITS], ~entry[ENTRY_VSID_LSB +: VSID_BITS],
                                    ~entry[ENTRY_VPASID_LSB +: VPASID_BITS], 8'd3);
      send(KIND_CONFIG, ~raw_key, {entry, 111'd0, 1'b1, 8'd0, OP_ENTRY_WRITE});
      key_op(OP_ENTRY_READ, raw_key);
      key_op(OP_ENTRY_READ, ~raw_key);
      send_record(raw_key);
      send_record(~raw_key);
    end
    drain(1000);

    // the parity count of every bank up to saturation
    for (int b = 0; b < 4; b++) begin
      raw_key = make_key(b, 240 + b, 30'($urandom()));
      entry = veq_model::make_entry(raw_key, 12'h0, 20'h0, 20'h0, 8'd3);
      entry[ENTRY_PARITY] = ~entry[ENTRY_PARITY];
      send(KIND_CONFIG, raw_key, {entry, 111'd0, 1'(b), 8'd0, OP_ENTRY_WRITE});
      bank_counters(b);
      for (int i = 0; i < 4100; i++) begin
        send_record(make_key(b, 240 + b, 30'($urandom())));
        if (i < 3 || i == 4094 || i == 4095) begin
          bank_counters(b);
        end
      end
      bank_counters(b);
    end
    wait_sent();
    drain(2000);
  endtask

  task automatic test_sync();
    logic [39:0] keys [32];
    logic [39:0] key5;
    logic [47:0] address;
    int          queues [5];
    ports_open();
    queues = '{0, 1, 2, 17, 5};
    foreach (queues[i]) begin
      standard_queue(queues[i], 10, 0, keys[queues[i]]);
    end
    drain(2000);

    // responses late and out of order across IDs
    veq_tb_pkg::b_delay_min = 10;
    veq_tb_pkg::b_delay_max = 80;
    for (int i = 0; i < 80; i++) begin
      send_record(keys[queues[$urandom_range(3)]]);
      if (i % 6 == 5) begin
        send_sync(queues[$urandom_range(3)], 24'(i));
      end
    end
    drain(3000);

    // a record and a sync of its queue in the next cycle, response held
    veq_tb_pkg::b_delay_min = 1;
    veq_tb_pkg::b_delay_max = 4;
    veq_tb_pkg::b_hold_ids = 16'h0004;
    send_record(keys[2]);
    send_sync(2, 24'h000222);
    send_record(keys[1]);
    send_sync(1, 24'h000111);
    wait_cycles(200);
    if (model.syncs.size() != 2) begin
      fail($sformatf("%0d syncs pending while the first one's write response is held, expected 2",
                     model.syncs.size()));
    end
    veq_tb_pkg::b_hold_ids = '0;
    drain(1000);

    // seventeen syncs back to back while sync_ready is low
    sync_hold = 1'b1;
    send_record(keys[0]);
    for (int i = 0; i < 17; i++) begin
      send_sync(queues[i % 4], 24'(300 + i));
    end
    send_record(keys[1]);
    queue_read(1);
    wait_cycles(300);
    sync_hold = 1'b0;
    drain(1000);

    // responses held past the cap of 64 writes
    veq_tb_pkg::b_hold_all = 1'b1;
    for (int i = 0; i < 100; i++) begin
      send_record(keys[queues[i % 4]]);
    end
    send_sync(17, 24'h1717);
    wait_cycles(400);
    if (outstanding != WRITE_CAP) begin
      fail($sformatf("%0d writes wait for their response with responses held, expected the cap of %0d",
                     outstanding, WRITE_CAP));
    end
    veq_tb_pkg::b_hold_all = 1'b0;
    drain(2000);

    // an MSI answered while the next record's address is held, then a sync of the queue
    ring_setup(5, 10);
    coalesce(5, 1, 0);
    drain(500);
    send_record(keys[5]);
    while (msi_issued[5] == 0) begin
      @(negedge clk);
    end
    veq_tb_pkg::aw_block_address = next_address(5);
    veq_tb_pkg::aw_block_enable = 1'b1;
    send_record(keys[5]);
    send_sync(5, 24'hC1);
    wait_cycles(150);
    if (model.syncs.size() != 1) begin
      fail("the sync behind the held record of queue 5 completed");
    end
    veq_tb_pkg::aw_block_enable = 1'b0;
    drain(1000);

    // the same with the two records and the sync back to back
    veq_tb_pkg::b_delay_min = 0;
    veq_tb_pkg::b_delay_max = 1;
    veq_tb_pkg::aw_block_address = next_address(5) + 48'd32;
    veq_tb_pkg::aw_block_enable = 1'b1;
    send_record(keys[5]);
    send_record(keys[5]);
    send_sync(5, 24'hC2);
    wait_cycles(150);
    veq_tb_pkg::aw_block_enable = 1'b0;
    drain(1000);

    // 64 writes of queue 0 unanswered, 63 more records and a sync
    veq_tb_pkg::b_hold_all = 1'b1;
    for (int i = 0; i < 64; i++) begin
      send_record(keys[0]);
    end
    wait_sent();
    while (outstanding < WRITE_CAP) begin
      @(negedge clk);
    end
    for (int i = 0; i < 63; i++) begin
      send_record(keys[0]);
    end
    send_sync(0, 24'hC4);
    wait_cycles(300);
    veq_tb_pkg::b_delay_min = 0;
    veq_tb_pkg::b_delay_max = 3;
    veq_tb_pkg::b_spacing = 3;
    veq_tb_pkg::b_hold_all = 1'b0;
    drain(3000);
    veq_tb_pkg::b_spacing = 0;
    if (queue_responses[0] < 127) begin
      fail("fewer than 127 responses of queue 0 after the sync");
    end
  endtask

  task automatic test_msi();
    logic [39:0] timer_key;
    logic [39:0] keys [80];
    longint      deadline;
    ports_open();

    // timer MSI of queue 4 while records of other queues run at full rate
    timer_key = make_key(1, 4, 30'($urandom()));
    ring_setup(4, 8);
    coalesce(4, 0, 1);
    insert(timer_key, 4);
    send_record(timer_key);
    for (int q = 8; q < 16; q++) begin
      standard_queue(q, 10, 4 * (q % 4) + 4, keys[q]);
    end
    wait_sent();
    if (cycle > model.visit_earliest(4)) begin
      fail("bench: the timer queue was set up after its token visit");
    end
    deadline = release_cycle + TOKEN_INTERVAL * (4 + 2) + 600;
    veq_tb_pkg::b_delay_min = 1;
    veq_tb_pkg::b_delay_max = 8;
    while (!model.visit_used[4] && cycle < deadline) begin
      if (send_queue.size() < 16) begin
        for (int i = 0; i < 16; i++) begin
          send_record(keys[8 + $urandom_range(7)]);
        end
      end
      @(negedge clk);
    end
    if (!model.visit_used[4]) begin
      fail($sformatf("no timer MSI of queue 4 by cycle %0d", deadline));
    end
    wait_sent();
    queue_read(4);
    for (int q = 8; q < 16; q++) begin
      queue_read(q);
    end
    drain(2000);

    // every queue interrupts on each record while responses are held
    for (int q = 32; q < 80; q++) begin
      standard_queue(q, 6, 1, keys[q]);
    end
    drain(3000);
    veq_tb_pkg::b_hold_all = 1'b1;
    for (int q = 32; q < 80; q++) begin
      send_record(keys[q]);
    end
    wait_cycles(400);
    veq_tb_pkg::b_hold_all = 1'b0;
    drain(3000);
    for (int q = 32; q < 80; q++) begin
      queue_read(q);
    end
    drain(1000);

    // the MSIs deferred above are raised by the token visits of their queues
    if (cycle + 32 > model.visit_earliest(32)) begin
      fail("bench: the held-response phase ended after the first token visit of its queues");
    end
    while (cycle < model.visit_earliest(80) + 300) begin
      if (send_queue.size() < 8 && $urandom_range(3) == 0) begin
        send_record(keys[8 + $urandom_range(7)]);
      end
      @(negedge clk);
    end
    drain(2000);
    for (int q = 32; q < 80; q++) begin
      int low;
      int high;
      model.count_range(q, low, high);
      if (low >= 1) begin
        fail($sformatf("the deferred MSI of queue %0d was not raised by its token visit", q));
      end
      queue_read(q);
    end
    drain(1000);
    for (int q = 32; q < 80; q++) begin
      send_record(keys[q]);
    end
    wait_sent();
    for (int q = 32; q < 80; q++) begin
      queue_read(q);
    end
    drain(3000);
  endtask

  // Queue 1 reaches its timer limit at its visit while 16 MSIs of queue 0x43 wait for held responses, and queue 2
  // has its limit lowered to its timer after its visit. The next record of each must raise the MSI, which the
  // next visit would raise only 65,536 cycles later. Queues 1 and 2 are the first visited after the setup.
  task automatic test_deferred_timer();
    int          timer_queue;
    int          lowered_queue;
    int          filler_queue;
    logic [39:0] timer_key;
    logic [39:0] lowered_key;
    logic [39:0] filler_key;
    logic [47:0] timer_address;
    logic [47:0] lowered_address;
    longint      last_accept_cycle;
    int          waited;
    ports_open();
    timer_queue = 1;
    lowered_queue = 2;
    filler_queue = 8'h43;
    timer_key = make_key(1, 101, 30'($urandom()));
    lowered_key = make_key(2, 102, 30'($urandom()));
    ring_setup(timer_queue, 10);
    coalesce(timer_queue, 0, 1);
    insert(timer_key, timer_queue);
    ring_setup(lowered_queue, 10);
    coalesce(lowered_queue, 0, 2);
    insert(lowered_key, lowered_queue);
    standard_queue(filler_queue, 10, 1, filler_key);
    port_log.delete();
    case_records.delete();
    log_ports = 1'b1;

    // fill the MSI table ahead of the visit to queue 1
    veq_tb_pkg::b_hold_all = 1'b1;
    send_record(timer_key);
    send_record(lowered_key);
    for (int i = 0; i < MSI_SLOTS; i++) begin
      send_record(filler_key);
    end
    wait_sent();
    last_accept_cycle = cycle;
    if (last_accept_cycle + 2 * UPDATE_HOLD > visit_at(timer_queue)) begin
      fail($sformatf("bench: records accepted up to cycle %0d, too close to the visit of queue %0d at %0d",
                     last_accept_cycle, timer_queue, visit_at(timer_queue)));
    end

    // timer at its limit and the MSI deferred
    wait_until(visit_at(timer_queue) + 2 * UPDATE_HOLD);
    queue_read(timer_queue);
    wait_responses(200);
    check_timer_due(timer_queue, "the MSI table full");
    if (event_count("A", msi_byte_address(filler_queue)) != 0) begin
      fail($sformatf("MSI of queue %0d issued with every response held", filler_queue));
    end

    // release and drain the table
    veq_tb_pkg::b_hold_all = 1'b0;
    waited = 0;
    while (event_count("A", msi_byte_address(filler_queue)) < MSI_SLOTS && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (event_count("A", msi_byte_address(filler_queue)) != MSI_SLOTS) begin
      fail($sformatf("%0d MSIs of queue %0d after the release, expected %0d",
                     event_count("A", msi_byte_address(filler_queue)), filler_queue, MSI_SLOTS));
    end

    // limit lowered to the timer
    wait_until(visit_at(lowered_queue) + 2 * UPDATE_HOLD);
    queue_read(lowered_queue);
    wait_responses(200);
    check_timer_due(lowered_queue, "a limit of 2");
    coalesce(lowered_queue, 0, 1);
    wait_sent();

    // next records
    timer_address = next_address(timer_queue);
    lowered_address = next_address(lowered_queue);
    send_record(timer_key);
    send_record(lowered_key);
    waited = 0;
    while ((event_at("B", timer_address) < 0 || event_at("B", lowered_address) < 0) && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(MSI_AFTER_RESPONSE + 8);
    check_raised_by_record(timer_queue, timer_address, "timer MSI");
    check_raised_by_record(lowered_queue, lowered_address, "timer MSI with a lowered limit");
    drain(2000);
    log_ports = 1'b0;

    // count and timer back to 0
    queue_read(timer_queue);
    queue_read(lowered_queue);
    drain(500);
    if (last_queue_read[timer_queue][46:33] != 14'd0 || last_queue_read[lowered_queue][46:33] != 14'd0) begin
      fail($sformatf("queue reads %h and %h after the MSIs, expected count and timer 0",
                     last_queue_read[timer_queue], last_queue_read[lowered_queue]));
    end
  endtask

  function automatic longint visit_at(input int queue);
    visit_at = release_cycle + longint'(VISIT_START) + longint'(TOKEN_INTERVAL) * longint'(queue);
  endfunction

  task automatic wait_until(input longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_responses(input int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || current_valid || model.responses.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // A queue whose count is 1 after its visit has its timer at 1 and keeps both.
  function automatic void check_timer_due(input int queue, input string condition);
    if (last_queue_read[queue][63:60] != STATUS_OK || last_queue_read[queue][40:33] != 8'd1 ||
        last_queue_read[queue][46:41] != 6'd1) begin
      fail($sformatf("queue read of queue %0d after its visit with %s: %h, expected count 1 and timer 1", queue,
                     condition, last_queue_read[queue]));
    end
  endfunction

  // The record's MSI follows its response within a few cycles, and never ahead of it.
  function automatic void check_raised_by_record(input int queue, input logic [47:0] record_address,
                                                 input string kind);
    longint answered;
    longint issued;
    string  outcome;
    answered = event_at("B", record_address);
    issued = event_at("A", msi_byte_address(queue));
    outcome = (issued < 0) ? $sformatf("no MSI by cycle %0d", cycle) : $sformatf("MSI address at cycle %0d", issued);
    $display("NOTE %s of queue %0d: response of the next record at cycle %0d, %s", kind, queue, answered, outcome);
    if (answered < 0) begin
      fail($sformatf("record of queue %0d at %h not answered", queue, record_address));
    end else if (issued < 0 || issued > answered + longint'(MSI_AFTER_RESPONSE)) begin
      fail($sformatf("%s of queue %0d not raised by the next record (response at cycle %0d, %s)", kind, queue,
                     answered, outcome));
    end else if (issued <= answered) begin
      fail($sformatf("%s of queue %0d at cycle %0d ahead of the response of its record at %0d", kind, queue,
                     issued, answered));
    end
    if (event_count("A", msi_byte_address(queue)) > 1) begin
      fail($sformatf("%0d MSIs of queue %0d, expected 1", event_count("A", msi_byte_address(queue)), queue));
    end
  endfunction

  task automatic test_config();
    logic [39:0] keys [16];
    logic [39:0] entry_key;
    ports_open();
    for (int i = 0; i < 16; i++) begin
      veq_tb_pkg::sensor_codes[i] = 12'h5A0 + 12'(i * 263);
    end
    for (int q = 0; q < 10; q++) begin
      standard_queue(q, (q == 7) ? 2 : 8, 0, keys[q]);
    end
    drain(2000);

    // every read
    key_op(OP_ENTRY_READ, keys[3]);
    for (int b = 0; b < 4; b++) begin
      bank_counters(b);
    end
    queue_read(3);
    simple_op(OP_WRITER_STATUS);
    simple_op(OP_SENSOR_READ);
    simple_op(8'h17);
    drain(500);

    // sensor control and read in consecutive packets, then the captured codes
    sensor_control(1'b1, 6'h2A);
    simple_op(OP_SENSOR_READ);
    for (int i = 0; i < 3; i++) begin
      simple_op(OP_SENSOR_READ, 0, 120);
    end
    simple_op(OP_SENSOR_READ);
    simple_op(OP_SENSOR_READ, 0, 120);
    sensor_control(1'b0, 6'h11);
    simple_op(OP_SENSOR_READ);
    simple_op(OP_SENSOR_READ, 0, 120);
    sensor_control(1'b1, 6'h3F, 10);
    simple_op(OP_SENSOR_READ, 0, 0);
    simple_op(OP_SENSOR_READ, 0, 120);
    drain(3000);

    // more reads than the response FIFO holds while rsp_ready is low
    rsp_hold = 1'b1;
    for (int i = 0; i < 12; i++) begin
      queue_read(i % 10);
    end
    bank_counters(1);
    key_op(OP_ENTRY_READ, keys[5]);
    simple_op(OP_SENSOR_READ);
    send_record(keys[1]);
    send_sync(1, 24'h0C0);
    wait_cycles(200);
    rsp_hold = 1'b0;
    drain(1000);
    rsp_ready_percent = 30;
    for (int i = 0; i < 20; i++) begin
      queue_read(i % 10);
      send_record(keys[i % 10]);
    end
    drain(1000);
    rsp_ready_percent = 100;

    // consumer index, then a record in the next cycle
    for (int i = 0; i < 5; i++) begin
      send_record(keys[7]);
    end
    consumer_index(7, 3);
    send_record(keys[7]);
    send_record(keys[7]);
    queue_read(7);

    // ring setup, then a record in the next cycle
    ring_setup(7, 5);
    send_record(keys[7]);
    queue_read(7);
    coalesce(7, 9, 0);
    queue_read(7);
    drain(1000);

    // records of queues 0, 8 and 1 in consecutive cycles
    for (int i = 0; i < 3; i++) begin
      send_record(keys[0]);
    end
    for (int i = 0; i < 5; i++) begin
      send_record(keys[8]);
    end
    send_record(keys[1]);
    drain(500);
    for (int i = 0; i < 3; i++) begin
      send_record(keys[0]);
      send_record(keys[8]);
      send_record(keys[1]);
    end
    queue_read(0);
    queue_read(8);
    queue_read(1);
    drain(1000);

    // insert and entry read
    entry_key = make_key(3, 12, 30'($urandom()));
    insert(entry_key, 9);
    key_op(OP_ENTRY_READ, entry_key);
    drain(500);
  endtask

  task automatic test_ordering();
    logic [39:0] keys [32];
    logic [39:0] fence_keys [32];
    int          queues [4];
    int          pick;
    ports_open();
    queues = '{1, 17, 2, 3};
    foreach (queues[i]) begin
      standard_queue(queues[i], 9, 0, keys[queues[i]]);
    end
    coalesce(1, 2, 0);
    coalesce(17, 1, 0);
    coalesce(2, 1, 0);
    drain(2000);

    for (int pattern = 0; pattern < 6; pattern++) begin
      case (pattern)
        0: veq_tb_pkg::b_hold_ids = '0;
        1: veq_tb_pkg::b_hold_ids = 16'h0002;
        2: veq_tb_pkg::b_hold_ids = 16'h000C;
        3: veq_tb_pkg::b_hold_all = 1'b1;
        4: veq_tb_pkg::b_hold_ids = 16'h0006;
        default: begin
          veq_tb_pkg::b_delay_min = 0;
          veq_tb_pkg::b_delay_max = 60;
        end
      endcase
      for (int i = 0; i < 24; i++) begin
        pick = $urandom_range(5);
        if (pick < 4) begin
          send_record(keys[queues[pick]], $urandom_range(2) == 0 ? 1 : 0);
        end else begin
          send_sync(queues[$urandom_range(3)], 24'(100 * pattern + i));
        end
      end
      wait_cycles(150);
      case (pattern)
        1: veq_tb_pkg::b_hold_ids = '0;
        2: begin
          veq_tb_pkg::b_hold_ids = 16'h0004;
          wait_cycles(60);
          veq_tb_pkg::b_hold_ids = '0;
        end
        3: begin
          veq_tb_pkg::b_hold_all = 1'b0;
          veq_tb_pkg::b_hold_ids = 16'h0006;
          wait_cycles(40);
          veq_tb_pkg::b_hold_ids = 16'h0002;
          wait_cycles(40);
          veq_tb_pkg::b_hold_ids = '0;
        end
        4: begin
          veq_tb_pkg::b_hold_ids = 16'h0002;
          wait_cycles(40);
          veq_tb_pkg::b_hold_ids = '0;
        end
        default: ;
      endcase
      drain(2000);
    end
    for (int i = 0; i < 4; i++) begin
      queue_read(queues[i]);
    end
    drain(500);

    // Two queues of each ID interrupt on every record while the ID's responses are held.
    // Once they are released, the later MSIs become ready on the responses of records that
    // passed them, before the earlier MSI of the ID has its own response.
    for (int id = 0; id < 16; id++) begin
      standard_queue(64 + id, 9, 1, fence_keys[id]);
      standard_queue(80 + id, 9, 1, fence_keys[16 + id]);
    end
    drain(3000);
    veq_tb_pkg::b_delay_min = 20;
    veq_tb_pkg::b_delay_max = 30;
    for (int id = 0; id < 16; id++) begin
      veq_tb_pkg::b_hold_ids = 16'(1) << id;
      for (int i = 0; i < 3; i++) begin
        send_record(fence_keys[id]);
        send_record(fence_keys[16 + id]);
      end
      wait_cycles(60);
      veq_tb_pkg::b_hold_ids = '0;
      drain(1000);
    end

    model_scenarios();
  endtask

  // MODEL SCENARIOS
  // Each case drives one scenario of the ring writer's protocol models (Protocol models of the ring
  // writer, section Scenarios for the testbench) and checks its outcome on the port log.

  function automatic void scenario_check(input bit good, input string message);
    if (!good) begin
      fail($sformatf("scenario %0d: %s", scenario, message));
    end
  endfunction

  // Queue 5 on AXI ID 5 and queue 6 on ID 6 start from a fresh ring. Responses come at once.
  task automatic scenario_start(input int number, input int log2_size = 15);
    ports_open();
    ring_setup(5, log2_size);
    coalesce(5, 1, 0);
    ring_setup(6, 15);
    coalesce(6, 0, 0);
    drain(1000);
    veq_tb_pkg::b_delay_min = 0;
    veq_tb_pkg::b_delay_max = 0;
    port_log.delete();
    case_records.delete();
    log_ports = 1'b1;
    scenario = number;
  endtask

  task automatic scenario_end();
    drain(4000);
    log_ports = 1'b0;
    ports_open();
  endtask

  // Tokens leave the skid in the first cycles of each interval of 256 counted from the release
  // (timer MSIs of the msi run). A case whose packets must keep their spacing starts clear of them.
  task automatic wait_token_window(input int length);
    while ((cycle - release_cycle) % longint'(TOKEN_INTERVAL) < 48 ||
           (cycle - release_cycle) % longint'(TOKEN_INTERVAL) > 200 - longint'(length)) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_written(input int records, input int limit);
    int waited;
    waited = 0;
    while ((case_records.size() < records || written_at(records - 1) < 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    scenario_check(waited < limit, $sformatf("record %0d not written within %0d cycles", records, limit));
  endtask

  task automatic wait_event(input byte channel, input logic [47:0] address, input int occurrence, input int limit);
    int waited;
    waited = 0;
    while (event_at(channel, address, occurrence) < 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    scenario_check(waited < limit, $sformatf("no %c event %0d at %h within %0d cycles", channel, occurrence, address,
                                             limit));
  endtask

  task automatic model_scenarios();
    logic [39:0] key5;
    logic [39:0] key6;
    key5 = make_key(1, 205, 30'($urandom()));
    key6 = make_key(2, 206, 30'($urandom()));
    insert(key5, 5);
    insert(key6, 6);
    scenario_msi_counted(key5);
    scenario_count_width(key5);
    scenario_retire(key5);
    scenario_level_point(key5);
    scenario_full_msi_table();
    scenario_records_pass(key5, key6);
    scenario_msi_overtaken(key5);
    scenario_whole_word(key5);
    scenario_capture_at_r1(key5, key6);
    scenario_r3_capture(key5);
    scenario_update_hold(key5);
  endtask

  task automatic scenario_msi_counted(input logic [39:0] key5);
    logic [47:0] address_b;
    longint      answer_b;
    longint      written_b;
    // MSI counted like a record, as the scenario gives it. B's address goes out ahead of the MSI
    // of A, so the held response of B holds the response of that MSI as well.
    scenario_start(1);
    address_b = next_address(5) + 48'd32;
    veq_tb_pkg::b_hold_addresses.push_back(address_b);
    wait_token_window(8);
    send_record(key5);
    send_record(key5);
    send_sync(5, 24'h00_51A);
    wait_written(2, 200);
    wait_cycles(100);
    veq_tb_pkg::b_hold_addresses.delete();
    scenario_end();
    answer_b = event_at("B", address_b);
    written_b = written_at(1);
    scenario_check(answer_b - written_b >= 100, $sformatf("bench: response of B at %0d, written at %0d", answer_b,
                                                           written_b));
    scenario_check(event_count("A", msi_byte_address(5)) == 2,
                   $sformatf("%0d MSIs of queue 5, expected 2", event_count("A", msi_byte_address(5))));
    scenario_check(event_at("A", msi_byte_address(5), 1) > answer_b,
                   $sformatf("MSI of B at %0d, response of B at %0d", event_at("A", msi_byte_address(5), 1), answer_b));
    scenario_check(sync_at(5, 24'h00_51A) > answer_b,
                   $sformatf("sync completed at %0d, response of B at %0d", sync_at(5, 24'h00_51A), answer_b));

    // MSI counted like a record, in the model's response order: A and the MSI of A are answered
    // before B is sent, so that only the MSI's response could stand in for B's.
    scenario_start(1);
    send_record(key5);
    wait_event("B", msi_byte_address(5), 0, 200);
    address_b = next_address(5);
    veq_tb_pkg::b_hold_addresses.push_back(address_b);
    send_record(key5);
    send_sync(5, 24'h00_51B);
    wait_written(2, 200);
    wait_cycles(100);
    veq_tb_pkg::b_hold_addresses.delete();
    scenario_end();
    answer_b = event_at("B", address_b);
    written_b = written_at(1);
    scenario_check(answer_b - written_b >= 100, $sformatf("bench: response of B at %0d, written at %0d", answer_b,
                                                           written_b));
    scenario_check(event_at("A", msi_byte_address(5), 1) > answer_b,
                   $sformatf("MSI of B at %0d, response of B at %0d", event_at("A", msi_byte_address(5), 1), answer_b));
    scenario_check(sync_at(5, 24'h00_51B) > answer_b,
                   $sformatf("sync completed at %0d, response of B at %0d", sync_at(5, 24'h00_51B), answer_b));
  endtask

  task automatic scenario_count_width(input logic [39:0] key5);
    longint answer_last;
    // Count width
    scenario_start(2);
    veq_tb_pkg::b_hold_ids = 16'h0020;
    for (int i = 0; i < 127; i++) begin
      send_record(key5);
    end
    send_sync(5, 24'h00_52A);
    wait_sent();
    wait_cycles(200);
    scenario_check(outstanding == WRITE_CAP && channel_count("A") == WRITE_CAP,
                   $sformatf("%0d writes unanswered and %0d addresses with responses held, expected %0d", outstanding,
                             channel_count("A"), WRITE_CAP));
    scenario_check(event_count("A", msi_byte_address(5)) == 0, "MSI issued with every response of ID 5 held");
    veq_tb_pkg::b_hold_ids = '0;
    scenario_end();
    scenario_check(case_records.size() == 127, $sformatf("bench: %0d records expected", case_records.size()));
    answer_last = event_at("B", case_records[126].address);
    scenario_check(answer_last > 0 && sync_at(5, 24'h00_52A) > answer_last,
                   $sformatf("sync completed at %0d, response of the 127th record at %0d", sync_at(5, 24'h00_52A),
                             answer_last));
  endtask

  task automatic scenario_retire(input logic [39:0] key5);
    longint start;
    int     taken;
    int     taken_at_fall;
    int     written_before;
    // Retire after AW and W
    scenario_start(3);
    veq_tb_pkg::aw_stall = 1'b1;
    start = accepted_total;
    written_before = records_written;
    taken_at_fall = -1;
    wait_token_window(100);
    for (int i = 0; i < 70; i++) begin
      send_record(key5);
    end
    repeat (300) begin
      @(negedge clk);
      if (taken_at_fall < 0 && current_valid && ing_ready !== 1'b1) begin
        taken_at_fall = int'(accepted_total - start);
      end
    end
    taken = int'(accepted_total - start);
    $display("NOTE scenario 3: ing_ready fell after %0d records, %0d accepted with the address channel stalled",
             taken_at_fall, taken);
    scenario_check(ing_ready === 1'b0 && taken >= 64 && taken <= 67,
                   $sformatf("%0d records accepted with 64 tags live, ing_ready %b", taken, ing_ready));
    scenario_check(taken_at_fall >= 63, $sformatf("ing_ready fell after %0d records", taken_at_fall));
    scenario_check(channel_count("A") == 0, "address accepted while awready was low");
    veq_tb_pkg::aw_stall = 1'b0;
    scenario_end();
    scenario_check(records_written - written_before == 70,
                   $sformatf("%0d of 70 records written", records_written - written_before));
  endtask

  task automatic scenario_level_point(input logic [39:0] key5);
    logic [47:0] address_a;
    // MSI at a level point
    scenario_start(4);
    address_a = next_address(5);
    veq_tb_pkg::w_beat_limit = 1'b1;
    veq_tb_pkg::w_beats_left = 1;
    wait_token_window(4);
    send_record(key5);
    send_record(key5);
    wait_event("B", address_a, 0, 200);
    wait_cycles(20);
    veq_tb_pkg::w_beat_limit = 1'b0;
    scenario_end();
    $display("NOTE scenario 4: response of A at cycle %0d, address of the MSI of A at %0d, data of B at %0d",
             event_at("B", address_a), event_at("A", msi_byte_address(5)), beat_at(1));
    scenario_check(write_order("A") == "ABMM", $sformatf("address order %s, expected ABMM", write_order("A")));
    scenario_check(write_order("W") == "ABMM", $sformatf("data order %s, expected ABMM", write_order("W")));
  endtask

  task automatic scenario_full_msi_table();
    logic [39:0] keys [17];
    longint      second;
    // Full MSI table
    scenario_start(5);
    for (int q = 0; q <= 16; q++) begin
      standard_queue(q, 10, 1, keys[q]);
    end
    drain(2000);
    veq_tb_pkg::b_hold_all = 1'b1;
    last_queue_read[16] = '1;
    wait_token_window(20);
    for (int q = 0; q <= 16; q++) begin
      send_record(keys[q]);
    end
    queue_read(16);
    wait_cycles(200);
    scenario_check(last_queue_read[16][63:60] == STATUS_OK && last_queue_read[16][40:33] == 8'd1,
                   $sformatf("queue read of queue 16 before the release %h, expected count 1", last_queue_read[16]));
    scenario_check(channel_count("A") == 17, $sformatf("%0d addresses accepted, expected the 17 records",
                                                        channel_count("A")));
    veq_tb_pkg::b_hold_all = 1'b0;
    drain(2000);
    second = cycle;
    send_record(keys[16]);
    queue_read(16, 11);
    scenario_end();
    for (int q = 0; q < 16; q++) begin
      scenario_check(event_count("A", msi_byte_address(q)) == 1,
                     $sformatf("%0d MSIs of queue %0d, expected 1", event_count("A", msi_byte_address(q)), q));
    end
    scenario_check(event_count("A", msi_byte_address(16)) == 1 && event_at("A", msi_byte_address(16)) > second,
                   $sformatf("%0d MSIs of queue 16, first at %0d, second record sent at %0d",
                             event_count("A", msi_byte_address(16)), event_at("A", msi_byte_address(16)), second));
    scenario_check(last_queue_read[16][40:33] == 8'd0,
                   $sformatf("queue read of queue 16 after the MSI %h, expected count 0", last_queue_read[16]));
  endtask

  task automatic scenario_records_pass(input logic [39:0] key5, input logic [39:0] key6);
    logic [47:0] address_a;
    longint      msi_a;
    // Records pass a waiting MSI
    scenario_start(6);
    address_a = next_address(5);
    veq_tb_pkg::b_hold_addresses.push_back(address_a);
    wait_token_window(48);
    send_record(key5);
    for (int i = 0; i < 40; i++) begin
      send_record((i % 2 == 0) ? key6 : key5);
    end
    wait_written(1, 200);
    wait_cycles(50);
    veq_tb_pkg::b_hold_addresses.delete();
    scenario_end();
    msi_a = event_at("A", msi_byte_address(5));
    scenario_check(msi_a > event_at("B", address_a),
                   $sformatf("MSI of A at %0d, response of A at %0d", msi_a, event_at("B", address_a)));
    scenario_check(case_records.size() == 41, $sformatf("bench: %0d records expected", case_records.size()));
    for (int k = 1; k < case_records.size(); k++) begin
      scenario_check(written_at(k) >= 0 && written_at(k) < msi_a,
                     $sformatf("record %0d written at %0d, MSI of A at %0d", k, written_at(k), msi_a));
    end
    scenario_check(accepted_at(40) - accepted_at(0) == 40,
                   $sformatf("41 records accepted over %0d cycles", accepted_at(40) - accepted_at(0) + 1));
    scenario_check(event_at("A", case_records[40].address) - event_at("A", case_records[0].address) == 40,
                   $sformatf("41 record addresses over %0d cycles",
                             event_at("A", case_records[40].address) - event_at("A", case_records[0].address) + 1));
  endtask

  task automatic scenario_msi_overtaken(input logic [39:0] key5);
    logic [47:0] address_a;
    logic [47:0] address_b;
    longint      msi_b;
    longint      answer_msi_a;
    // An MSI overtaken by a later record's response
    scenario_start(7);
    address_a = next_address(5);
    address_b = address_a + 48'd32;
    veq_tb_pkg::b_hold_addresses.push_back(address_a);
    veq_tb_pkg::b_hold_addresses.push_back(msi_byte_address(5));
    wait_token_window(4);
    send_record(key5);
    send_record(key5);
    send_record(key5);
    wait_written(3, 200);
    void'(veq_tb_pkg::b_hold_addresses.pop_front());
    wait_event("A", msi_byte_address(5), 0, 200);
    wait_cycles(50);
    veq_tb_pkg::b_hold_addresses.delete();
    scenario_end();
    msi_b = event_at("A", msi_byte_address(5), 1);
    answer_msi_a = event_at("B", msi_byte_address(5), 0);
    scenario_check(event_count("A", msi_byte_address(5)) == 3,
                   $sformatf("%0d MSIs of queue 5, expected 3", event_count("A", msi_byte_address(5))));
    scenario_check(event_at("A", msi_byte_address(5), 0) > event_at("B", address_a),
                   $sformatf("MSI of A at %0d, response of A at %0d", event_at("A", msi_byte_address(5), 0),
                             event_at("B", address_a)));
    scenario_check(msi_b > event_at("B", address_b),
                   $sformatf("MSI of B at %0d, response of B at %0d", msi_b, event_at("B", address_b)));
    $display("NOTE scenario 7: MSI of B at cycle %0d, response of the MSI of A at cycle %0d", msi_b, answer_msi_a);
  endtask

  task automatic scenario_whole_word(input logic [39:0] key5);
    logic [47:0] base;
    // Whole-word bypass
    scenario_start(8, 1);
    base = next_address(5);
    wait_token_window(16);
    send_record(key5);
    send_record(key5);
    send_record(key5);
    queue_read(5, 11);
    simple_op(OP_WRITER_STATUS);
    scenario_end();
    scenario_check(write_order("A") == "AMBM" || write_order("A") == "ABMM",
                   $sformatf("address order %s, expected the two records each followed by an MSI", write_order("A")));
    scenario_check(event_count("A", base) == 1 && event_count("A", base + 48'd32) == 1,
                   $sformatf("%0d writes at index 0 and %0d at index 1, expected 1 each", event_count("A", base),
                             event_count("A", base + 48'd32)));
    scenario_check(event_at("A", msi_byte_address(5), 0) > event_at("A", base) &&
                   event_at("A", msi_byte_address(5), 1) > event_at("A", base + 48'd32),
                   "MSI ahead of its record");
    scenario_check(last_queue_read[5][15:0] == 16'd2 && last_queue_read[5][32] && last_queue_read[5][40:33] == 8'd0,
                   $sformatf("queue read %h, expected producer index 2, overflow 1 and count 0", last_queue_read[5]));
  endtask

  task automatic scenario_capture_at_r1(input logic [39:0] key5, input logic [39:0] key6);
    logic [47:0] base;
    int          written;
    // R3 word captured at R1
    scenario_start(9);
    base = next_address(5);
    wait_token_window(16);
    send_record(key5);
    send_record(key5, 1);
    send_record(key5);
    send_record(key6);
    send_record(key5);
    queue_read(5, 11);
    scenario_end();
    scenario_check(accepted_at(1) - accepted_at(0) == 2 && accepted_at(4) - accepted_at(1) == 3,
                   $sformatf("bench: records accepted at %0d, %0d and %0d", accepted_at(0), accepted_at(1),
                             accepted_at(4)));
    written = 0;
    foreach (port_log[i]) begin
      if (port_log[i].channel == "A" && port_log[i].id == 4'd5 && port_log[i].size == 3'd5) begin
        scenario_check(port_log[i].address == base + 48'(written * 32),
                       $sformatf("record %0d of queue 5 written at %h, expected %h", written, port_log[i].address,
                                 base + 48'(written * 32)));
        written++;
      end
    end
    scenario_check(written == 4, $sformatf("%0d records of queue 5 written, expected 4", written));
    scenario_check(last_queue_read[5][15:0] == 16'd4,
                   $sformatf("producer index %0d after four records", last_queue_read[5][15:0]));
  endtask

  task automatic scenario_r3_capture(input logic [39:0] key5);
    logic [47:0] address_a;
    longint      answer_a;
    // R3 capture
    scenario_start(10);
    address_a = next_address(5);
    veq_tb_pkg::b_hold_addresses.push_back(address_a);
    wait_token_window(4);
    send_record(key5);
    send_sync(5, 24'h00_5A0);
    wait_written(1, 200);
    wait_cycles(50);
    veq_tb_pkg::b_hold_addresses.delete();
    scenario_end();
    answer_a = event_at("B", address_a);
    scenario_check(answer_a - written_at(0) >= 50, $sformatf("bench: response of A at %0d, written at %0d", answer_a,
                                                              written_at(0)));
    scenario_check(sync_at(5, 24'h00_5A0) > answer_a,
                   $sformatf("sync completed at %0d, response of the record at %0d", sync_at(5, 24'h00_5A0), answer_a));
  endtask

  task automatic scenario_update_hold(input logic [39:0] key5);
    logic [42:0] new_base;
    logic [45:0] new_msi;
    // Update hold
    scenario_start(11);
    for (int i = 0; i < 3; i++) begin
      send_record(key5);
    end
    drain(1000);
    new_base = base_of(5) + 43'h8_0000;
    new_msi = msi_address_of(5) + 46'h40;
    ring_setup_at(5, 15, new_base, new_msi, 32'h4D51_0005);
    send_record(key5);
    scenario_end();
    $display("NOTE scenario 11: ring setup accepted at cycle %0d, record at %0d", accepted_at(3), accepted_at(4));
    scenario_check(event_count("A", {new_base, 5'd0}) == 1 && event_count("A", {base_of(5), 5'd0} + 48'd96) == 0,
                   $sformatf("%0d writes at the new base, expected 1", event_count("A", {new_base, 5'd0})));
    scenario_check(event_count("A", {new_msi, 2'd0}) == 1,
                   $sformatf("%0d MSIs at the new MSI address", event_count("A", {new_msi, 2'd0})));
  endtask

  task automatic test_credits();
    logic [39:0] key10;
    logic [39:0] key11;
    logic [39:0] key13;
    logic [39:0] late;
    int          waited;
    ports_open();
    standard_queue(10, 8, 0, key10);
    standard_queue(11, 1, 0, key11);
    drain(1000);

    // a record holds its tag while 63 later packets finish behind it
    veq_tb_pkg::w_stall = 1'b1;
    send_record(key10);
    for (int i = 0; i < 63; i++) begin
      if (i % 3 == 2) begin
        queue_read(i % 12);
      end else begin
        send_record(make_key(i % 4, (i * 7) % 256, 30'($urandom())));
      end
    end
    send_record(key10);
    send_record(key10);
    queue_read(10);
    queue_read(11);
    queue_read(10);
    wait_cycles(300);
    // A scan token may have taken one of the 64 tags, which holds back the last read as well.
    if (model.responses.size() > 2) begin
      fail($sformatf("%0d responses pending behind the stalled record, expected 1 or 2", model.responses.size()));
    end
    // The ingress register and the skid hold three packets at most, so two of the last five stay out.
    if (send_queue.size() + int'(current_valid) < 2) begin
      fail($sformatf("%0d of the packets after the 64 live tags not yet accepted, expected 2 or more",
                     send_queue.size() + int'(current_valid)));
    end
    veq_tb_pkg::w_stall = 1'b0;
    drain(1000);

    // The stalled record at every tag. Each round holds one record's data while 63 misses
    // complete behind it, so the last of the records after them must wait for a tag. A round
    // takes 67 tags, and the scan tokens one more now and then, so the held record's tag moves
    // round by round through all 64.
    key13 = make_key(1, 251, 30'($urandom()));
    ring_setup(13, 12);
    insert(key13, 13);
    drain(1000);
    for (int round = 0; round < 80; round++) begin
      veq_tb_pkg::w_stall = 1'b1;
      send_record(key13);
      for (int i = 0; i < 63; i++) begin
        send_record(make_key(i % 4, 250, 30'($urandom())));
      end
      for (int i = 0; i < 3; i++) begin
        send_record(key13);
      end
      wait_cycles(100);
      if (send_queue.size() + int'(current_valid) == 0) begin
        fail($sformatf("round %0d: every packet accepted behind the stalled record", round));
      end
      veq_tb_pkg::w_stall = 1'b0;
      waited = 0;
      while (busy() && waited < 400) begin
        @(negedge clk);
        waited++;
      end
    end
    drain(1000);

    // 200 misses, then the insert
    late = make_key(3, 201, 30'($urandom()));
    for (int i = 0; i < 200; i++) begin
      send_record(late);
    end
    insert(late, 10);
    send_record(late);
    bank_counters(3);
    drain(2000);

    // a full ring under continued records, then the overflow clear
    for (int i = 0; i < 150; i++) begin
      send_record(key11);
    end
    queue_read(11);
    simple_op(OP_OVERFLOW_CLEAR, 11);
    consumer_index(11, 2);
    send_record(key11);
    send_record(key11);
    send_record(key11);
    queue_read(11);
    simple_op(OP_WRITER_STATUS);
    drain(2000);
  endtask

  task automatic test_random();
    logic [39:0] keys [48];
    int          key_queue [48];
    int          queues [24];
    int          choice;
    int          queue;
    int          index;
    longint      last_sensor;
    ports_open();
    for (int i = 0; i < 16; i++) begin
      veq_tb_pkg::sensor_codes[i] = 12'($urandom());
    end
    for (int i = 0; i < 24; i++) begin
      queues[i] = (i < 8) ? i * 16 + 3 : $urandom_range(255);
      ring_setup(queues[i], $urandom_range(10, 2), $urandom_range(3) != 0);
      coalesce(queues[i], (i % 4 == 0) ? 1 : ((i % 4 == 1) ? 0 : 8 + $urandom_range(8)), 0);
    end
    for (int i = 0; i < 48; i++) begin
      keys[i] = make_key($urandom_range(3), (i < 24) ? 200 : $urandom_range(255), 30'($urandom()));
      key_queue[i] = queues[$urandom_range(23)];
      insert(keys[i], key_queue[i]);
    end
    drain(3000);

    last_sensor = 0;
    for (int round = 0; round < 12; round++) begin
      veq_tb_pkg::aw_ready_percent = $urandom_range(100, 40);
      veq_tb_pkg::w_ready_percent = $urandom_range(100, 40);
      veq_tb_pkg::b_delay_min = 0;
      veq_tb_pkg::b_delay_max = $urandom_range(40);
      veq_tb_pkg::b_error_percent = $urandom_range(5);
      rsp_ready_percent = $urandom_range(100, 30);
      sync_ready_percent = $urandom_range(100, 30);
      for (int i = 0; i < 200; i++) begin
        choice = $urandom_range(999);
        index = $urandom_range(47);
        queue = queues[$urandom_range(23)];
        if (choice < 560) begin
          send_record(keys[index], ($urandom_range(3) == 0) ? $urandom_range(3) : 0);
        end else if (choice < 640) begin
          send_record(make_key($urandom_range(3), $urandom_range(255), 30'($urandom())));
        end else if (choice < 720) begin
          send_sync(queue, 24'($urandom()));
        end else if (choice < 770) begin
          queue_read(queue);
        end else if (choice < 790) begin
          simple_op(OP_WRITER_STATUS);
        end else if (choice < 810) begin
          bank_counters($urandom_range(3));
        end else if (choice < 840) begin
          key_op(OP_ENTRY_READ, keys[index]);
        end else if (choice < 865) begin
          key_queue[index] = queues[$urandom_range(23)];
          insert(keys[index], key_queue[index]);
        end else if (choice < 880) begin
          key_op(OP_TABLE_DELETE, keys[index]);
        end else if (choice < 930) begin
          consumer_index(queue, int'(model.producer[queue]));
        end else if (choice < 950) begin
          simple_op(OP_OVERFLOW_CLEAR, queue);
        end else if (choice < 960) begin
          coalesce(queue, $urandom_range(3) == 0 ? 1 : 8 + $urandom_range(8), 0);
        end else if (choice < 970) begin
          ring_setup(queue, $urandom_range(10, 2), $urandom_range(3) != 0, $urandom_range(7) != 0);
        end else if (choice < 980) begin
          if (cycle - last_sensor > 300) begin
            if ($urandom_range(1) == 0) begin
              sensor_control(1'($urandom_range(1)), 6'($urandom()));
            end
            simple_op(OP_SENSOR_READ);
            last_sensor = cycle;
          end
        end else if (choice < 990) begin
          send(2'd3, keys[index], random_body());
        end else begin
          simple_op(8'(8'h30 + $urandom_range(200)));
        end
      end
      while (send_queue.size() > 60) begin
        @(negedge clk);
      end
    end
    wait_sent();
    ports_open();
    drain(6000);
    for (int i = 0; i < 24; i++) begin
      queue_read(queues[i]);
    end
    simple_op(OP_WRITER_STATUS);
    for (int b = 0; b < 4; b++) begin
      bank_counters(b);
    end
    drain(2000);
  endtask

  // END OF RUN
  task automatic finish_run();
    if (veq_tb_pkg::strobe_times.size() != model.sensor_reads) begin
      fail($sformatf("%0d read strobes at the sensor for %0d sensor reads", veq_tb_pkg::strobe_times.size(),
                     model.sensor_reads));
    end
    if (model.responses.size() != 0 || model.records.size() != 0 || model.syncs.size() != 0 ||
        model.certain_msis() != 0 || outstanding != 0) begin
      fail($sformatf("run ended with %0d responses, %0d records, %0d syncs, %0d MSIs and %0d responses owed",
                     model.responses.size(), model.records.size(), model.syncs.size(), model.certain_msis(),
                     outstanding));
    end
    $display("NOTE test %s: %0d cycles, %0d packets, %0d records and %0d MSIs written, %0d syncs, %0d responses, at most %0d writes unanswered",
             test_name, cycle, accepted_total, records_written, msis_written, syncs_completed, responses_checked,
             most_outstanding);
    $display("NOTE %0d MSIs issued while an earlier MSI of their ID awaited its response", msi_overtakes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // RUN
  // The reset registers of the top and the partitions have no reset of their own and power up unknown, so
  // the design's assertions are held off until the first release, when the reset has reached every register.
  initial begin
    string tests [$];
    int    first;
    $assertoff;
    rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_kind = '0;
    ing_key = '0;
    ing_data = '0;
    rsp_ready = 1'b0;
    sync_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    reset_edges = -1;
    errors = 0;
    current_valid = 1'b0;
    current.kind = '0;
    current.key = '0;
    current.data = '0;
    current.gap = 0;
    idle_noise = 1'b1;
    measure = 1'b0;
    measured_records = 0;
    first_accept = 0;
    last_accept = 0;
    latency_max = 0;
    latency_samples = 0;
    latency_worst_accept = 0;
    queued_latency_max = 0;
    aw_idle_cycle = 0;
    msi_overtakes = 0;
    log_ports = 1'b0;
    scenario = 0;
    for (int q = 0; q < QUEUES; q++) begin
      last_queue_read[q] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      latency_histogram[i] = 0;
    end
    accepted_total = 0;
    records_written = 0;
    msis_written = 0;
    syncs_completed = 0;
    responses_checked = 0;
    most_outstanding = 0;
    release_cycle = 0;
    init_bready_cycle = 0;
    previous_rst_n = 1'b0;
    previous_active = 1'b0;
    previous_awvalid = 1'b0;
    previous_awready = 1'b0;
    previous_aw = '0;
    previous_wvalid = 1'b0;
    previous_wready = 1'b0;
    previous_w = '0;
    previous_rsp_valid = 1'b0;
    previous_rsp_ready = 1'b0;
    previous_rsp_data = '0;
    previous_sync_valid = 1'b0;
    previous_sync_ready = 1'b0;
    previous_sync_data = '0;
    aw_present_cycle = 0;
    last_stall_cycle = 0;
    last_msi_cycle = 0;
    last_cap_cycle = 0;
    veq_tb_pkg::sensor_conversions = 0;
    for (int i = 0; i < 16; i++) begin
      veq_tb_pkg::sensor_codes[i] = 12'h100 + 12'(i * 37);
    end
    model = new();
    bench_reset();
    ports_open();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    model.trace = trace;
    $display("NOTE test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    repeat (12) begin
      @(posedge clk);
    end
    #(period_ns * 0.6);
    rst_n = 1'b1;
    $asserton;
    wait_ready();

    // A run may hold several tests, separated by commas, each after a reset of its own.
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (tests[i]) begin
      if (i > 0) begin
        assert_reset(10);
        wait_ready();
      end
      case (tests[i])
        "workload":       test_workload();
        "reset":          test_reset();
        "backpressure":   test_backpressure();
        "overflow":       test_overflow();
        "table":          test_table();
        "errors":         test_errors();
        "sync":           test_sync();
        "msi":            test_msi();
        "deferred_timer": test_deferred_timer();
        "config":         test_config();
        "ordering":       test_ordering();
        "credits":        test_credits();
        "random":         test_random();
        default:          fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    finish_run();
  end

endmodule
