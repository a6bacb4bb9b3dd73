// Issue decision at the skid head: tags, sync and response limits, update hold and scan token.
module veq_top_flow
  import veq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [BANKS:0]        init_done,
  output logic                  init_all,

  input  logic                  head_valid,
  input  logic [1:0]            head_kind,
  input  logic                  head_update,

  input  logic                  crd_valid,
  input  logic                  crd_sync_done,
  input  logic                  response_accepted,

  output logic                  packet_leave,
  output logic                  token_leave,
  output logic [TAG_BITS-1:0]   tag,
  output logic [QUEUE_BITS-1:0] token_queue
);

  localparam int LIVE_BITS = $clog2(TAGS + 1);
  localparam int SYNC_COUNT_BITS = $clog2(SYNC_SLOTS + 1);
  localparam int RSP_COUNT_BITS = $clog2(RSP_SLOTS + 1);
  localparam int HOLD_BITS = $clog2(UPDATE_HOLD);
  localparam int INTERVAL_BITS = $clog2(TOKEN_INTERVAL);

  // ARRIVAL REGISTERS
  // crd_ and init_done cross the die from the partitions, so they are registered on arrival.
  // A credit is therefore seen one cycle late, which only delays the next issue.
  logic [BANKS:0] init_done_q;
  logic           credit_q;
  logic           sync_done_q;
  logic           accepted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= '0;
      credit_q <= 1'b0;
      sync_done_q <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      init_done_q <= init_done;
      credit_q <= crd_valid;
      sync_done_q <= crd_sync_done;
      accepted_q <= response_accepted;
    end
  end

  assign init_all = &init_done_q;

  // ISSUE DECISION
  logic [LIVE_BITS-1:0]       live_count;
  logic [SYNC_COUNT_BITS-1:0] sync_count;
  logic [RSP_COUNT_BITS-1:0]  response_count;
  logic [HOLD_BITS-1:0]       hold_count;
  logic                       token_pending;
  logic                       issue_open;
  logic                       head_sync;
  logic                       head_config;
  logic                       head_allowed;
  logic                       leave;

  assign issue_open = init_all & (hold_count == '0) & (live_count < LIVE_BITS'(TAGS));
  assign head_sync = (head_kind == KIND_SYNC);
  assign head_config = (head_kind == KIND_CONFIG);
  assign head_allowed = ~(head_sync & (sync_count >= SYNC_COUNT_BITS'(SYNC_SLOTS))) & ~(head_config & (response_count >= RSP_COUNT_BITS'(RSP_SLOTS)));

  // A pending token goes ahead of the skid head. It waits only for the update hold and
  // the tag limit, which stop every packet as well.
  assign token_leave = token_pending & issue_open;
  assign packet_leave = ~token_pending & issue_open & head_valid & head_allowed;
  assign leave = token_leave | packet_leave;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_count <= '0;
      sync_count <= '0;
      response_count <= '0;
      tag <= '0;
    end else begin
      live_count <= live_count + LIVE_BITS'(leave) - LIVE_BITS'(credit_q);
      sync_count <= sync_count + SYNC_COUNT_BITS'(packet_leave & head_sync) - SYNC_COUNT_BITS'(sync_done_q);
      response_count <= response_count + RSP_COUNT_BITS'(packet_leave & head_config) - RSP_COUNT_BITS'(accepted_q);
      if (leave) begin
        tag <= tag + TAG_BITS'(1);
      end
    end
  end

  // UPDATE HOLD
  // Loaded with UPDATE_HOLD - 1 in the cycle that an update leaves, so the next packet or token
  // leaves UPDATE_HOLD cycles after it at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (packet_leave & head_update) begin
      hold_count <= HOLD_BITS'(UPDATE_HOLD - 1);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - HOLD_BITS'(1);
    end
  end

  // SCAN TOKEN
  logic [INTERVAL_BITS-1:0] interval_count;
  logic                     interval_end;

  assign interval_end = (interval_count == INTERVAL_BITS'(TOKEN_INTERVAL - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_count <= '0;
      token_pending <= 1'b0;
      token_queue <= '0;
    end else begin
      interval_count <= interval_count + INTERVAL_BITS'(1);
      token_pending <= interval_end | (token_pending & ~token_leave);
      if (token_leave) begin
        token_queue <= token_queue + QUEUE_BITS'(1);
      end
    end
  end

  // ASSERTIONS
  live_tags_within_limit: assert property (@(posedge clk) disable iff (!rst_n) live_count <= LIVE_BITS'(TAGS));
  credit_has_live_tag: assert property (@(posedge clk) disable iff (!rst_n) !(credit_q & (live_count == '0)));
  syncs_within_limit: assert property (@(posedge clk) disable iff (!rst_n) sync_count <= SYNC_COUNT_BITS'(SYNC_SLOTS));
  sync_done_has_pending_sync: assert property (@(posedge clk) disable iff (!rst_n) !(sync_done_q & (sync_count == '0)));
  responses_within_limit: assert property (@(posedge clk) disable iff (!rst_n) response_count <= RSP_COUNT_BITS'(RSP_SLOTS));
  response_was_outstanding: assert property (@(posedge clk) disable iff (!rst_n) !(accepted_q & (response_count == '0)));

  // Cycles since the last update left, saturating at UPDATE_HOLD. It only feeds the
  // assertion below, so synthesis removes it.
  logic                 update_leave;
  logic [HOLD_BITS-1:0] since_update;

  assign update_leave = packet_leave & head_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_update <= HOLD_BITS'(UPDATE_HOLD);
    end else if (update_leave) begin
      since_update <= HOLD_BITS'(1);
    end else if (since_update != HOLD_BITS'(UPDATE_HOLD)) begin
      since_update <= since_update + HOLD_BITS'(1);
    end
  end

  update_hold_kept: assert property (@(posedge clk) disable iff (!rst_n) !(leave & (since_update < HOLD_BITS'(UPDATE_HOLD))));

endmodule
