// Ingress register at the pins, two-entry skid and the registered ingress ready.
module veq_top_ingress
  import veq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 reset_sync_n,
  input  logic                 init_all,

  input  logic                 ing_valid,
  output logic                 ing_ready,
  input  logic [1:0]           ing_kind,
  input  logic [KEY_BITS-1:0]  ing_key,
  input  logic [DATA_BITS-1:0] ing_data,

  output logic                 head_valid,
  output logic [1:0]           head_kind,
  output logic [KEY_BITS-1:0]  head_key,
  output logic [DATA_BITS-1:0] head_data,
  output logic                 head_update,
  output logic                 head_sensor_control,
  output logic                 head_sensor_read,
  input  logic                 head_leave
);

  localparam int CLASS_BITS = 3;
  localparam int ENTRIES = 2;

  // Update, sensor control and sensor read flags of a packet.
  function automatic logic [CLASS_BITS-1:0] classify(input logic [1:0] kind, input logic [7:0] opcode);
    logic config_packet;
    logic update;
    config_packet = (kind == KIND_CONFIG);
    unique case (opcode)
      OP_TABLE_INSERT,
      OP_TABLE_DELETE,
      OP_ENTRY_WRITE,
      OP_RING_SETUP,
      OP_COALESCE_SETUP,
      OP_CONSUMER_INDEX,
      OP_OVERFLOW_CLEAR,
      OP_SENSOR_CONTROL: update = 1'b1;
      default:           update = 1'b0;
    endcase
    classify[0] = config_packet & update;
    classify[1] = config_packet & (opcode == OP_SENSOR_CONTROL);
    classify[2] = config_packet & (opcode == OP_SENSOR_READ);
  endfunction

  // INGRESS REGISTER
  // No logic sits between the pins and these flops because of the 600 ps input budget.
  // The ready of the same cycle is kept beside them, and acceptance is decided one cycle later.
  logic                 ready_q;
  logic                 ingress_valid;
  logic                 ingress_open;
  logic [1:0]           ingress_kind;
  logic [KEY_BITS-1:0]  ingress_key;
  logic [DATA_BITS-1:0] ingress_data;
  logic                 ingress_clk;

  veq_clock_gate u_ingress_gate (
    .clk       (clk),
    .enable    (ready_q),
    .scan_en   (scan_en),
    .gated_clk (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_kind <= ing_kind;
    ingress_key <= ing_key;
    ingress_data <= ing_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      ingress_open <= 1'b0;
    end else begin
      ingress_valid <= ing_valid;
      ingress_open <= ing_ready;
    end
  end

  // Kind 3 is accepted and dropped here, so it never takes a skid entry or a tag.
  logic                  arrived;
  logic [CLASS_BITS-1:0] ingress_class;

  assign arrived = ingress_valid & ingress_open & (ingress_kind != KIND_TOKEN);
  assign ingress_class = classify(ingress_kind, ingress_data[7:0]);

  // SKID
  logic [1:0]            skid_count;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  skid_empty;
  logic                  push;
  logic                  pop;
  logic [1:0]            entry_kind [ENTRIES];
  logic [KEY_BITS-1:0]   entry_key [ENTRIES];
  logic [DATA_BITS-1:0]  entry_data [ENTRIES];
  logic [CLASS_BITS-1:0] entry_class [ENTRIES];

  assign skid_empty = (skid_count == 2'd0);
  assign push = arrived & ~(skid_empty & head_leave);
  assign pop = ~skid_empty & head_leave;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                  entry_clk;
    logic [1:0]            kind_q;
    logic [KEY_BITS-1:0]   key_q;
    logic [DATA_BITS-1:0]  data_q;
    logic [CLASS_BITS-1:0] class_q;

    veq_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == entry[0])),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind_q <= ingress_kind;
      key_q <= ingress_key;
      data_q <= ingress_data;
      class_q <= ingress_class;
    end

    assign entry_kind[entry] = kind_q;
    assign entry_key[entry] = key_q;
    assign entry_data[entry] = data_q;
    assign entry_class[entry] = class_q;
  end

  // HEAD
  // The ingress register bypasses an empty skid, so a packet can leave in the cycle after acceptance.
  logic [CLASS_BITS-1:0] head_class;

  always_comb begin
    if (skid_empty) begin
      head_valid = arrived;
      head_kind = ingress_kind;
      head_key = ingress_key;
      head_data = ingress_data;
      head_class = ingress_class;
    end else begin
      head_valid = 1'b1;
      head_kind = entry_kind[read_pointer];
      head_key = entry_key[read_pointer];
      head_data = entry_data[read_pointer];
      head_class = entry_class[read_pointer];
    end
  end

  assign head_update = head_class[0];
  assign head_sensor_control = head_class[1];
  assign head_sensor_read = head_class[2];

  // READY LOOK-AHEAD
  // Ready for the next cycle assumes that a packet arrives whenever ready is high and that
  // none leaves, so the skid holds at most two packets while ready needs no ing_valid.
  logic [1:0] skid_count_next;
  logic       ready_next;

  always_comb begin
    skid_count_next = skid_count;
    if (push & ~pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop & ~push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  assign ready_next = init_all & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~ready_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_q <= ready_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // The synchronizer output clears ready as soon as rst_n falls, before the synchronous reset acts.
  assign ing_ready = ready_q & reset_sync_n;

  // ASSERTIONS
  skid_never_overflows: assert property (@(posedge clk) disable iff (!rst_n) !(push & ~pop & (skid_count == 2'd2)));

endmodule
