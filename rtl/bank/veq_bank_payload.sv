// Packet body buffer, four 64-bit register files indexed by tag.
module veq_bank_payload
  import veq_pkg::*;
(
  input  logic                 clk,
  input  logic                 write,
  input  logic [TAG_BITS-1:0]  write_tag,
  input  logic [DATA_BITS-1:0] write_data,
  input  logic                 read,
  input  logic [TAG_BITS-1:0]  read_tag,
  output logic [DATA_BITS-1:0] read_data
);

  localparam int SLICE_BITS = 64;
  localparam int SLICES     = DATA_BITS / SLICE_BITS;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    veq_rf_64x64 u_rf (
      .clk           (clk),
      .write         (write),
      .write_address (write_tag),
      .write_data    (write_data[slice*SLICE_BITS +: SLICE_BITS]),
      .write_mask    ({SLICE_BITS{1'b1}}),
      .read          (read),
      .read_address  (read_tag),
      .read_data     (read_data[slice*SLICE_BITS +: SLICE_BITS])
    );
  end

endmodule
