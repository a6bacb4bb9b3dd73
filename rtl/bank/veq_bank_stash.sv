// Flop stash of table entries that found no free way, searched in full for every lookup.
module veq_bank_stash
  import veq_pkg::*;
#(
  parameter int DEPTH      = 16,
  parameter int FIELD_BITS = VM_BITS + VSID_BITS + VPASID_BITS + QUEUE_BITS
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [KEY_BITS-1:0]              compare_key,
  output logic [DEPTH-1:0]                 match,
  input  logic [DEPTH-1:0]                 select,
  output logic [FIELD_BITS-1:0]            selected_fields,
  input  logic [DEPTH-1:0]                 write,
  input  logic [KEY_BITS+FIELD_BITS:0]     write_entry,     // table entry bits [100:0]
  output logic [DEPTH-1:0]                 first_free,
  output logic                             room,
  output logic [5:0]                       occupancy
);

  logic [DEPTH-1:0]      valid;
  logic [FIELD_BITS-1:0] masked_fields [DEPTH];

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [KEY_BITS-1:0]   key;
    logic [FIELD_BITS-1:0] fields;

    veq_clock_gate u_gate (
      .clk       (clk),
      .enable    (write[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key <= write_entry[ENTRY_KEY_LSB +: KEY_BITS];
      fields <= write_entry[ENTRY_VM_LSB +: FIELD_BITS];
    end

    // A delete writes the all-zero word, which clears the valid bit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
      end else if (write[entry]) begin
        valid[entry] <= write_entry[ENTRY_VALID];
      end
    end

    assign match[entry] = valid[entry] & (key == compare_key);
    assign masked_fields[entry] = select[entry] ? fields : '0;
  end

  // FIELD SELECT
  always_comb begin
    selected_fields = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      selected_fields = selected_fields | masked_fields[entry];
    end
  end

  // FREE ENTRIES
  assign first_free = ~valid & (valid + 1'b1);
  assign room = ~(&valid);

  always_comb begin
    occupancy = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      occupancy = occupancy + 6'(valid[entry]);
    end
  end

endmodule
