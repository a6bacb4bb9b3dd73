// Response FIFO and the rsp_ output register.
module veq_top_response
  import veq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                reset_sync_n,

  input  logic                rrsp_valid,
  input  logic [RSP_BITS-1:0] rrsp_data,

  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [RSP_BITS-1:0] rsp_data,

  output logic                response_accepted
);

  localparam int POINTER_BITS = $clog2(RSP_SLOTS);
  localparam int FILL_BITS = $clog2(RSP_SLOTS + 1);

  // ARRIVAL REGISTER
  logic                rrsp_valid_q;
  logic [RSP_BITS-1:0] rrsp_data_q;
  logic                arrival_clk;

  veq_clock_gate u_arrival_gate (
    .clk       (clk),
    .enable    (rrsp_valid),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    rrsp_data_q <= rrsp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrsp_valid_q <= 1'b0;
    end else begin
      rrsp_valid_q <= rrsp_valid;
    end
  end

  // FIFO
  // The top admits at most RSP_SLOTS configuration packets ahead of their responses,
  // so a push never finds the FIFO full and rsp_ready low never stalls the ring writer.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    fill;
  logic [RSP_BITS-1:0]     entry [RSP_SLOTS];
  logic                    output_open;
  logic                    push;
  logic                    pop;
  logic                    stored;

  assign push = rrsp_valid_q;
  assign stored = (fill != '0);
  assign pop = output_open & stored;

  for (genvar slot = 0; slot < RSP_SLOTS; slot++) begin : g_slot
    logic                slot_clk;
    logic [RSP_BITS-1:0] word_q;

    veq_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == POINTER_BITS'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= rrsp_data_q;
    end

    assign entry[slot] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      fill <= fill + FILL_BITS'(push) - FILL_BITS'(pop);
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
    end
  end

  // OUTPUT REGISTER
  // rsp_ready opens the register without a flop in between, so responses can leave every cycle.
  // rsp_data is 0 while rsp_valid is low.
  logic                rsp_valid_q;
  logic [RSP_BITS-1:0] rsp_data_next;
  logic                output_clk;

  assign output_open = ~rsp_valid_q | rsp_ready;
  assign rsp_data_next = stored ? entry[read_pointer] : '0;

  veq_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_open),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_data <= rsp_data_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else if (output_open) begin
      rsp_valid_q <= stored;
    end
  end

  // The synchronizer output clears rsp_valid as soon as rst_n falls, before the synchronous reset acts.
  assign rsp_valid = rsp_valid_q & reset_sync_n;
  assign response_accepted = rsp_valid & rsp_ready;

  // ASSERTIONS
  fifo_never_overflows: assert property (@(posedge clk) disable iff (!rst_n) !(push & ~pop & (fill == FILL_BITS'(RSP_SLOTS))));

endmodule
