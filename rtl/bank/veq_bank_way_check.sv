// Key compare and parity check of one way's table entry.
module veq_bank_way_check
  import veq_pkg::*;
#(
  parameter int FIELD_BITS = VM_BITS + VSID_BITS + VPASID_BITS + QUEUE_BITS
) (
  input  logic [127:0]           entry,
  input  logic [KEY_BITS-1:0]    key,
  output logic                   match,
  output logic                   parity_error,
  output logic                   free,
  output logic [FIELD_BITS-1:0]  fields
);

  assign match = entry[ENTRY_VALID] & (entry[ENTRY_KEY_LSB +: KEY_BITS] == key);

  // Even parity over the whole word, so an all-zero word is a good free entry
  assign parity_error = ^entry;

  assign free = ~entry[ENTRY_VALID] | parity_error;

  assign fields = entry[ENTRY_VM_LSB +: FIELD_BITS];

endmodule
