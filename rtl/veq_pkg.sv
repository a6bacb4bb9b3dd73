// Shared packet formats, field positions and sizes of Kettledrum-VEQ.
package veq_pkg;

  // PACKET KINDS
  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_SYNC   = 2'd2;
  localparam logic [1:0] KIND_TOKEN  = 2'd3;  // internal only; ing_kind 3 is discarded at the ingress

  // SIZES
  localparam int KEY_BITS      = 40;
  localparam int DATA_BITS     = 256;
  localparam int TAG_BITS      = 6;
  localparam int TAGS          = 64;
  localparam int QUEUE_BITS    = 8;
  localparam int QUEUES        = 256;
  localparam int SET_BITS      = 8;
  localparam int BANKS         = 4;
  localparam int RSP_BITS      = 64;
  localparam int SYNC_BITS     = 32;
  localparam int AXI_ADDR_BITS = 48;
  localparam int AXI_ID_BITS   = 4;
  localparam int SYNC_SLOTS    = 16;
  localparam int MSI_SLOTS     = 16;
  localparam int RSP_SLOTS     = 8;
  localparam int WRITE_CAP     = 64;
  localparam int WRITE_COUNT_BITS = 9;  // covers 64 issued + 64 tagged + 16 MSIs past R3
  localparam int TOKEN_INTERVAL = 256;
  localparam int UPDATE_HOLD   = 12;

  // SCAN CHAINS
  localparam int BANK_CHAINS = 2;
  localparam int RING_CHAINS = 4;
  localparam int TOP_CHAINS  = 4;
  localparam int SCAN_CHAINS = TOP_CHAINS + RING_CHAINS + BANKS * BANK_CHAINS;

  // CONFIGURATION OPCODES (data[7:0] of a configuration packet)
  localparam logic [7:0] OP_TABLE_INSERT   = 8'h01;
  localparam logic [7:0] OP_TABLE_DELETE   = 8'h02;
  localparam logic [7:0] OP_ENTRY_READ     = 8'h03;
  localparam logic [7:0] OP_ENTRY_WRITE    = 8'h04;
  localparam logic [7:0] OP_BANK_COUNTERS  = 8'h05;
  localparam logic [7:0] OP_RING_SETUP     = 8'h10;
  localparam logic [7:0] OP_COALESCE_SETUP = 8'h11;
  localparam logic [7:0] OP_CONSUMER_INDEX = 8'h12;
  localparam logic [7:0] OP_OVERFLOW_CLEAR = 8'h13;
  localparam logic [7:0] OP_QUEUE_READ     = 8'h14;
  localparam logic [7:0] OP_WRITER_STATUS  = 8'h15;
  localparam logic [7:0] OP_SENSOR_CONTROL = 8'h20;
  localparam logic [7:0] OP_SENSOR_READ    = 8'h21;

  // RESPONSE STATUS (rsp_data[63:60])
  localparam logic [3:0] STATUS_OK        = 4'd0;
  localparam logic [3:0] STATUS_NOT_FOUND = 4'd1;
  localparam logic [3:0] STATUS_FULL      = 4'd2;
  localparam logic [3:0] STATUS_PARITY    = 4'd3;
  localparam logic [3:0] STATUS_BAD_OP    = 4'd4;

  // TABLE ENTRY (one 128-bit word of a way SRAM)
  localparam int ENTRY_VALID      = 0;
  localparam int ENTRY_KEY_LSB    = 1;    // [40:1]
  localparam int ENTRY_VM_LSB     = 41;   // [52:41]
  localparam int ENTRY_VSID_LSB   = 53;   // [72:53]
  localparam int ENTRY_VPASID_LSB = 73;   // [92:73]
  localparam int ENTRY_QUEUE_LSB  = 93;   // [100:93]
  localparam int ENTRY_PARITY     = 127;  // even parity over [126:0]; [126:101] are zero
  localparam int VM_BITS          = 12;
  localparam int VSID_BITS        = 20;
  localparam int VPASID_BITS      = 20;

  // RECORD FIELDS REWRITTEN ON A HIT
  localparam int RECORD_SID_LSB   = 16;   // [35:16] host stream ID, becomes the virtual stream ID
  localparam int RECORD_PASID_LSB = 36;   // [55:36] host PASID, becomes the virtual PASID
  localparam int RECORD_VM_LSB    = 244;  // [255:244] VM ID, written by the block

  // RING TABLE WORD (256x128, one word a queue)
  localparam int RING_BASE_LSB    = 0;    // [42:0] base[47:5]
  localparam int RING_LOG2_LSB    = 43;   // [46:43] log2 of the ring size in records, 1 to 15
  localparam int RING_MSI_ADDR_LSB = 47;  // [92:47] MSI address[47:2]
  localparam int RING_MSI_DATA_LSB = 93;  // [124:93] MSI data
  localparam int RING_MSI_ENABLE  = 125;
  localparam int RING_ENABLE      = 126;

  // QUEUE STATE WORD (128x64 two-port, one queue a word, queue[0] selects the macro)
  localparam int QS_PROD_LSB      = 0;    // [15:0] producer index
  localparam int QS_CONS_LSB      = 16;   // [31:16] consumer index
  localparam int QS_OVERFLOW      = 32;
  localparam int QS_COUNT_LSB     = 33;   // [40:33] records since the last MSI
  localparam int QS_THRESHOLD_LSB = 41;   // [48:41] count threshold, 0 disables
  localparam int QS_TIMER_LSB     = 49;   // [54:49] token visits with records pending
  localparam int QS_LIMIT_LSB     = 55;   // [60:55] timer limit in token visits, 0 disables

  // KEY HASH: bank and set of a key
  function automatic logic [9:0] key_hash(input logic [KEY_BITS-1:0] key);
    key_hash = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30];
  endfunction

endpackage
