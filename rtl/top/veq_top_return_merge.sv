// Valid-gated OR of the four bank return buses and the return station before the ring writer.
module veq_top_return_merge
  import veq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [BANKS-1:0]                    bank_valid,
  input  logic [BANKS-1:0][1:0]               bank_kind,
  input  logic [BANKS-1:0][TAG_BITS-1:0]      bank_tag,
  input  logic [BANKS-1:0]                    bank_kill,
  input  logic [BANKS-1:0][QUEUE_BITS-1:0]    bank_queue,
  input  logic [BANKS-1:0][DATA_BITS-1:0]     bank_data,

  output logic                                ret_valid,
  output logic [1:0]                          ret_kind,
  output logic [TAG_BITS-1:0]                 ret_tag,
  output logic                                ret_kill,
  output logic [QUEUE_BITS-1:0]               ret_queue,
  output logic [DATA_BITS-1:0]                ret_data
);

  localparam int WORD_BITS = 2 + TAG_BITS + 1 + QUEUE_BITS + DATA_BITS;

  // VALID GATING
  logic [BANKS-1:0][WORD_BITS-1:0] gated;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_gate
    assign gated[bank] = {bank_kind[bank], bank_tag[bank], bank_kill[bank], bank_queue[bank], bank_data[bank]} & {WORD_BITS{bank_valid[bank]}};
  end

  // JOINS ALONG THE SPINE
  // Bank 3 joins bank 0 at the west end, then bank 1 and bank 2 join on the way east,
  // so that only one return bus crosses any part of the spine.
  logic [WORD_BITS-1:0] join_west;
  logic [WORD_BITS-1:0] join_middle;
  logic [WORD_BITS-1:0] join_east;

  assign join_west = gated[3] | gated[0];
  assign join_middle = join_west | gated[1];
  assign join_east = join_middle | gated[2];

  // RETURN STATION
  // Loaded every cycle, so it holds zeros outside ret_valid as the bank outputs do.
  always_ff @(posedge clk) begin
    {ret_kind, ret_tag, ret_kill, ret_queue, ret_data} <= join_east;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= |bank_valid;
    end
  end

  // ASSERTIONS
  one_bank_returns: assert property (@(posedge clk) disable iff (!rst_n) ((bank_valid & (bank_valid - 1'b1)) == '0));

endmodule
