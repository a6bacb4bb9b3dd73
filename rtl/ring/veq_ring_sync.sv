// Sync table and completion port: markers complete in order once their ID has its responses.
module veq_ring_sync
  import veq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              push,
  input  logic [7:0]                        push_queue,
  input  logic [23:0]                       push_sequence,

  input  logic [15:0][WRITE_COUNT_BITS-1:0] pending,
  input  logic                              response_valid,
  input  logic [3:0]                        response_id,

  output logic                              sync_valid,
  input  logic                              sync_ready,
  output logic [31:0]                       sync_data,
  output logic                              crd_sync_done
);

  localparam int ENTRY_BITS = 8 + 24;

  // POINTERS
  logic [3:0] head;
  logic [3:0] tail;
  logic [4:0] used;
  logic       pop;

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

  // DEFICIT AT PUSH
  // A marker captures its ID's pending writes and counts them down to 0.
  logic [WRITE_COUNT_BITS-1:0] push_deficit;

  assign push_deficit = pending[push_queue[3:0]]
                        - {8'd0, response_valid && response_id == push_queue[3:0]};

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
      stored <= {push_sequence, push_queue};
    end

    assign entry[i] = stored;

    always_ff @(posedge clk) begin
      if (entry_load) begin
        entry_deficit[i] <= push_deficit;
      end else if (response_valid && response_id == entry_id[i]) begin
        entry_deficit[i] <= entry_deficit[i] - 9'd1;
      end
    end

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

  // COMPLETION PORT
  logic port_ready;

  assign pop = used != 5'd0 && entry_ready[head] && port_ready;

  veq_ring_skid #(
    .WIDTH (32)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pop),
    .in_data   (entry[head]),
    .in_ready  (port_ready),
    .out_valid (sync_valid),
    .out_data  (sync_data),
    .out_ready (sync_ready)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_sync_done <= 1'b0;
    end else begin
      crd_sync_done <= sync_valid && sync_ready;
    end
  end

  // CHECKS
  a_push_with_room: assert property (@(posedge clk) disable iff (!rst_n) !push || !used[4]);

  // A waiting marker is never more than 144 writes short, so its 9-bit
  // deficit reaches 0 before it could wrap.
  for (genvar i = 0; i < 16; i++) begin : g_check
    a_sync_window: assert property (@(posedge clk) disable iff (!rst_n)
      !entry_live[i] || entry_ready[i] || entry_deficit[i] <= 9'd144);
  end

endmodule
