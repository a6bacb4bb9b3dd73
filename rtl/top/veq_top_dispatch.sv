// Dispatch register: key hash, bank select, tag, scan token and sensor responses.
module veq_top_dispatch
  import veq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  packet_leave,
  input  logic                  token_leave,
  input  logic [TAG_BITS-1:0]   tag,
  input  logic [QUEUE_BITS-1:0] token_queue,

  input  logic [1:0]            head_kind,
  input  logic [KEY_BITS-1:0]   head_key,
  input  logic [DATA_BITS-1:0]  head_data,
  input  logic                  head_sensor_control,
  input  logic                  head_sensor_read,

  input  logic [11:0]           sensor_code,
  input  logic [7:0]            capture_count,

  output logic [BANKS-1:0]      dispatch_valid,
  output logic [1:0]            dispatch_kind,
  output logic [TAG_BITS-1:0]   dispatch_tag,
  output logic [KEY_BITS-1:0]   dispatch_key,
  output logic [SET_BITS-1:0]   dispatch_set,
  output logic [DATA_BITS-1:0]  dispatch_data
);

  localparam int RESPONSE_LSB = 64;

  // BANK SELECT
  logic [9:0]       hash;
  logic [BANKS-1:0] valid_next;

  assign hash = key_hash(head_key);

  always_comb begin
    valid_next = '0;
    if (token_leave) begin
      valid_next[0] = 1'b1;
    end else if (packet_leave) begin
      valid_next[hash[1:0]] = 1'b1;
    end
  end

  // SENSOR RESPONSE WORD
  // The sensor operations are answered here, and the bank and ring writer carry the word to rsp_.
  logic [RSP_BITS-1:0] sensor_response;

  always_comb begin
    sensor_response = '0;
    sensor_response[63:60] = STATUS_OK;
    if (head_sensor_read) begin
      sensor_response[19:12] = capture_count;
      sensor_response[11:0] = sensor_code;
    end
  end

  // DISPATCH WORD
  logic [1:0]           kind_next;
  logic [KEY_BITS-1:0]  key_next;
  logic [SET_BITS-1:0]  set_next;
  logic [DATA_BITS-1:0] data_next;

  always_comb begin
    if (token_leave) begin
      kind_next = KIND_TOKEN;
      key_next = '0;
      set_next = '0;
      data_next = '0;
      data_next[QUEUE_BITS-1:0] = token_queue;
    end else begin
      kind_next = head_kind;
      key_next = head_key;
      set_next = hash[9:2];
      data_next = head_data;
      if (head_sensor_control | head_sensor_read) begin
        data_next[RESPONSE_LSB +: RSP_BITS] = sensor_response;
      end
    end
  end

  // DISPATCH REGISTER
  logic leave;
  logic dispatch_clk;

  assign leave = token_leave | packet_leave;

  veq_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (leave),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_kind <= kind_next;
    dispatch_tag <= tag;
    dispatch_key <= key_next;
    dispatch_set <= set_next;
    dispatch_data <= data_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= '0;
    end else begin
      dispatch_valid <= valid_next;
    end
  end

endmodule
