// MSI table: raised interrupts in order, each waiting for its ID's earlier writes.
module veq_ring_msi
  import veq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              push,
  input  logic [45:0]                       push_address,
  input  logic [31:0]                       push_data,
  input  logic [3:0]                        push_id,
  input  logic                              push_after_write,  // raised by a record written at R3

  input  logic [15:0][WRITE_COUNT_BITS-1:0] pending,
  input  logic                              response_valid,
  input  logic [3:0]                        response_id,

  input  logic                              write_issued,      // AW beat into the output skid
  input  logic [3:0]                        write_id,

  input  logic                              pop,
  output logic                              room,
  output logic                              head_ready,
  output logic [45:0]                       head_address,
  output logic [31:0]                       head_data,
  output logic [3:0]                        head_id
);

  localparam int ENTRY_BITS = 46 + 32 + 4;

  // POINTERS
  logic [3:0] head;
  logic [3:0] tail;
  logic [4:0] used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      head <= head + {3'd0, pop};
      tail <= tail + {3'd0, push};
      used <= used + {4'd0, push} - {4'd0, pop};
    end
  end

  assign room = !used[4];

  // DEFICIT AT PUSH
  // An entry holds its capture less the ID's responses so far and counts
  // down on each response of the ID. It is ready at 0, in the same cycle as
  // a comparison of the capture with a response count.
  logic [WRITE_COUNT_BITS-1:0] push_deficit;

  assign push_deficit = pending[push_id] + {8'd0, push_after_write}
                        - {8'd0, response_valid && response_id == push_id};

  // ENTRIES
  logic [15:0][ENTRY_BITS-1:0]       entry;
  logic [15:0][WRITE_COUNT_BITS-1:0] entry_deficit;
  logic [15:0]                       entry_ready;
  logic [15:0]                       entry_live;
  logic [15:0][3:0]                  entry_id;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic                  entry_clk;
    logic                  entry_load;
    logic [ENTRY_BITS-1:0] stored;

    assign entry_load = push && tail == i[3:0];
    assign entry_id[i] = entry[i][3:0];

    veq_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_address, push_data, push_id};
    end

    assign entry[i] = stored;

    always_ff @(posedge clk) begin
      if (entry_load) begin
        entry_deficit[i] <= push_deficit;
      end else if (response_valid && response_id == entry_id[i]) begin
        entry_deficit[i] <= entry_deficit[i] - 9'd1;
      end
    end

    // Ready latches, so later traffic on the ID cannot undo it while the
    // entry waits behind the head.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_ready[i] <= 1'b0;
      end else if (entry_load) begin
        entry_ready[i] <= 1'b0;
      end else if (entry_deficit[i] == '0) begin
        entry_ready[i] <= 1'b1;
      end
    end

    assign entry_live[i] = 5'(4'(i[3:0] - head)) < used;
  end

  // MSI FENCE
  // Later records of an ID may pass a waiting MSI, so their responses can
  // bring a later MSI's deficit to 0 while an earlier MSI of the ID is still
  // unanswered. Responses of one ID return in AW order, so each ID counts the
  // responses still due up to its newest MSI, and the next MSI of the ID
  // waits until that reaches 0.
  // The AW beats are counted a cycle late, which keeps the late issue
  // decision off these counters; the beat of the last cycle is added back
  // where an MSI sets its fence.
  logic             issued_last;
  logic [3:0]       issued_last_id;
  logic [15:0][6:0] awaiting;
  logic [15:0][6:0] fence;
  logic [15:0]      fence_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_last <= 1'b0;
    end else begin
      issued_last <= write_issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_last_id <= write_id;
  end

  for (genvar d = 0; d < 16; d++) begin : g_fence
    logic       issue_here;
    logic       response_here;
    logic [6:0] fence_start;
    logic [6:0] fence_next;

    assign issue_here = issued_last && issued_last_id == d[3:0];
    assign response_here = response_valid && response_id == d[3:0];
    assign fence_start = awaiting[d] + {6'd0, issue_here} + 7'd1 - {6'd0, response_here};

    always_comb begin
      if (pop && head_id == d[3:0]) begin
        fence_next = fence_start;
      end else if (response_here && fence[d] != 7'd0) begin
        fence_next = fence[d] - 7'd1;
      end else begin
        fence_next = fence[d];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        awaiting[d] <= '0;
        fence[d] <= '0;
        fence_clear[d] <= 1'b1;
      end else begin
        awaiting[d] <= awaiting[d] + {6'd0, issue_here} - {6'd0, response_here};
        fence[d] <= fence_next;
        fence_clear[d] <= fence_next == 7'd0;
      end
    end
  end

  // HEAD
  logic [ENTRY_BITS-1:0] head_entry;

  assign head_entry = entry[head];
  assign head_ready = used != 5'd0 && entry_ready[head] && fence_clear[head_id];
  assign head_address = head_entry[ENTRY_BITS-1 -: 46];
  assign head_data = head_entry[4 +: 32];
  assign head_id = head_entry[3:0];

  // CHECKS
  a_push_with_room: assert property (@(posedge clk) disable iff (!rst_n) !push || room);
  a_pop_ready: assert property (@(posedge clk) disable iff (!rst_n) !pop || head_ready);
  a_pop_with_write: assert property (@(posedge clk) disable iff (!rst_n) !pop || (write_issued && write_id == head_id));

  for (genvar d = 0; d < 16; d++) begin : g_fence_check
    a_fence_clear: assert property (@(posedge clk) disable iff (!rst_n) fence_clear[d] == (fence[d] == 7'd0));
  end

  for (genvar i = 0; i < 16; i++) begin : g_check
    // The MSI's own write is pending beyond its deficit, so a sync captured
    // after it waits for the MSI's response as well.
    a_msi_counted: assert property (@(posedge clk) disable iff (!rst_n)
      !entry_live[i] || entry_ready[i] || pending[entry_id[i]] > entry_deficit[i]);
    a_msi_window: assert property (@(posedge clk) disable iff (!rst_n)
      !entry_live[i] || entry_ready[i] || entry_deficit[i] <= 9'd144);
  end

endmodule
