// Reset synchronizer and the registered reset tree to the top and each partition.
module veq_top_reset
  import veq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             reset_sync_n,
  output logic             top_rst_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             ring_rst_n
);

  logic sync_first;
  logic sync_second;

  // SYNCHRONIZER
  // The only asynchronous reset in the design. Both flops stay out of the scan chains,
  // and test_mode takes rst_n around them so that the tester controls reset directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  assign reset_sync_n = test_mode ? rst_n : sync_second;

  // RESET TREE
  // One register for each destination. The keep attribute stops synthesis from merging
  // the copies, which are placed next to the partition that each one drives.
  logic top_reset_q;
  logic ring_reset_q;

  (* keep *) always_ff @(posedge clk) begin
    top_reset_q <= reset_sync_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    ring_reset_q <= reset_sync_n;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_reset
    logic bank_reset_q;

    (* keep *) always_ff @(posedge clk) begin
      bank_reset_q <= reset_sync_n;
    end

    assign bank_rst_n[bank] = bank_reset_q;
  end

  assign top_rst_n = top_reset_q;
  assign ring_rst_n = ring_reset_q;

endmodule
