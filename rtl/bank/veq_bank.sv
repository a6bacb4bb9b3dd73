// Lookup bank: two-way set-associative key table with a flop stash and a payload buffer.
module veq_bank
  import veq_pkg::*;
#(
  parameter int STASH_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out,
  input  logic                  dsp_valid,
  input  logic [1:0]            dsp_kind,
  input  logic [TAG_BITS-1:0]   dsp_tag,
  input  logic [KEY_BITS-1:0]   dsp_key,
  input  logic [SET_BITS-1:0]   dsp_set,
  input  logic [DATA_BITS-1:0]  dsp_data,
  output logic                  ret_valid,
  output logic [1:0]            ret_kind,
  output logic [TAG_BITS-1:0]   ret_tag,
  output logic                  ret_kill,
  output logic [QUEUE_BITS-1:0] ret_queue,
  output logic [DATA_BITS-1:0]  ret_data,
  output logic                  init_done
);

  localparam int ENTRY_BITS   = 128;
  localparam int FIELD_BITS   = VM_BITS + VSID_BITS + VPASID_BITS + QUEUE_BITS;
  localparam int STORED_BITS  = 1 + KEY_BITS + FIELD_BITS;     // valid, key, fields
  localparam int RESPONSE_LSB = 64;

  // Configuration parameter positions in the packet body
  localparam int OP_LSB           = 0;
  localparam int WRITE_WAY_BIT    = 16;
  localparam int PARAM_VM_LSB     = 128;
  localparam int PARAM_VSID_LSB   = 140;
  localparam int PARAM_VPASID_LSB = 160;
  localparam int PARAM_QUEUE_LSB  = 180;
  localparam int RAW_ENTRY_LSB    = 128;

  // Field positions inside the 60-bit field group (entry bits [100:41])
  localparam int FIELD_VM_LSB     = 0;
  localparam int FIELD_VSID_LSB   = FIELD_VM_LSB + VM_BITS;
  localparam int FIELD_VPASID_LSB = FIELD_VSID_LSB + VSID_BITS;
  localparam int FIELD_QUEUE_LSB  = FIELD_VPASID_LSB + VPASID_BITS;

  // Insert placement codes of the response payload
  localparam logic [1:0] PLACE_WAY0  = 2'd0;
  localparam logic [1:0] PLACE_WAY1  = 2'd1;
  localparam logic [1:0] PLACE_STASH = 2'd2;

  assign scan_out = '0;

  // INIT SWEEP
  logic [SET_BITS-1:0] sweep_set;
  logic                sweeping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_set <= sweep_set + 1'b1;
      init_done <= &sweep_set;
    end
  end

  assign sweeping = ~init_done;

  // INPUT REGISTER
  logic                 in_valid;
  logic                 in_clk;
  logic [1:0]           in_kind;
  logic [TAG_BITS-1:0]  in_tag;
  logic [KEY_BITS-1:0]  in_key;
  logic [SET_BITS-1:0]  in_set;
  logic [DATA_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dsp_valid;
    end
  end

  veq_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (dsp_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_kind <= dsp_kind;
    in_tag <= dsp_tag;
    in_key <= dsp_key;
    in_set <= dsp_set;
    in_data <= dsp_data;
  end

  // STAGE 1: DECODE, WAY READ, PAYLOAD WRITE AND STASH COMPARE
  logic [7:0] in_op;
  logic       in_record;
  logic       in_config;
  logic       in_insert;
  logic       in_delete;
  logic       in_entry_read;
  logic       in_entry_write;
  logic       in_counters;
  logic       in_update;
  logic       in_table_read;

  assign in_op = in_data[OP_LSB +: 8];
  assign in_record = in_valid & (in_kind == KIND_RECORD);
  assign in_config = in_valid & (in_kind == KIND_CONFIG);
  assign in_insert = in_config & (in_op == OP_TABLE_INSERT);
  assign in_delete = in_config & (in_op == OP_TABLE_DELETE);
  assign in_entry_read = in_config & (in_op == OP_ENTRY_READ);
  assign in_entry_write = in_config & (in_op == OP_ENTRY_WRITE);
  assign in_counters = in_config & (in_op == OP_BANK_COUNTERS);
  assign in_update = in_insert | in_delete | in_entry_write;
  assign in_table_read = in_record | in_insert | in_delete | in_entry_read;

  // Entry built by an insert
  logic [ENTRY_PARITY-1:0] insert_body;
  logic [ENTRY_BITS-1:0] insert_entry;

  assign insert_body[ENTRY_VALID] = 1'b1;
  assign insert_body[ENTRY_KEY_LSB +: KEY_BITS] = in_key;
  assign insert_body[ENTRY_VM_LSB +: VM_BITS] = in_data[PARAM_VM_LSB +: VM_BITS];
  assign insert_body[ENTRY_VSID_LSB +: VSID_BITS] = in_data[PARAM_VSID_LSB +: VSID_BITS];
  assign insert_body[ENTRY_VPASID_LSB +: VPASID_BITS] = in_data[PARAM_VPASID_LSB +: VPASID_BITS];
  assign insert_body[ENTRY_QUEUE_LSB +: QUEUE_BITS] = in_data[PARAM_QUEUE_LSB +: QUEUE_BITS];
  assign insert_body[ENTRY_PARITY-1:STORED_BITS] = '0;
  assign insert_entry = {^insert_body, insert_body};

  // UPDATE REGISTER
  // Loaded once per update and held until its writes in the output stage. The update hold
  // keeps every other packet out of the bank meanwhile, so one register serves the update.
  logic                  update_clk;
  logic [ENTRY_BITS-1:0] update_entry;
  logic [SET_BITS-1:0]   update_set;
  logic                  update_way;

  veq_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (in_update),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (in_insert) begin
      update_entry <= insert_entry;
    end else if (in_entry_write) begin
      update_entry <= in_data[RAW_ENTRY_LSB +: ENTRY_BITS];
    end else begin
      update_entry <= '0;
    end
    update_set <= in_set;
    update_way <= in_data[WRITE_WAY_BIT];
  end

  // WAY SRAMS
  // Lookups address the ways in stage 1 and updates write them in the output stage.
  logic [1:0]            s3_way_write;
  logic [SET_BITS-1:0]   way_address;
  logic [ENTRY_BITS-1:0] way_write_data;
  logic [ENTRY_BITS-1:0] way_read_data [2];

  always_comb begin
    if (sweeping) begin
      way_address = sweep_set;
    end else if (|s3_way_write) begin
      way_address = update_set;
    end else begin
      way_address = in_set;
    end
  end

  assign way_write_data = sweeping ? '0 : update_entry;

  for (genvar way = 0; way < 2; way++) begin : g_way
    veq_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sweeping | s3_way_write[way] | in_table_read),
      .write      (sweeping | s3_way_write[way]),
      .address    (way_address),
      .write_data (way_write_data),
      .read_data  (way_read_data[way])
    );
  end

  // PAYLOAD BUFFER
  logic                 s2_valid;
  logic [TAG_BITS-1:0]  s2_tag;
  logic [DATA_BITS-1:0] payload;

  veq_bank_payload u_payload (
    .clk        (clk),
    .write      (in_valid),
    .write_tag  (in_tag),
    .write_data (in_data),
    .read       (s2_valid),
    .read_tag   (s2_tag),
    .read_data  (payload)
  );

  // STASH
  logic [STASH_DEPTH-1:0] s1_stash_match;
  logic [STASH_DEPTH-1:0] s3_stash_write;
  logic [STASH_DEPTH-1:0] stash_match;
  logic [FIELD_BITS-1:0]  stash_fields;
  logic [STASH_DEPTH-1:0] stash_first_free;
  logic                   stash_room;
  logic [5:0]             stash_occupancy;

  veq_bank_stash #(
    .DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .compare_key     (in_key),
    .match           (stash_match),
    .select          (s1_stash_match),
    .selected_fields (stash_fields),
    .write           (s3_stash_write),
    .write_entry     (update_entry[STORED_BITS-1:0]),
    .first_free      (stash_first_free),
    .room            (stash_room),
    .occupancy       (stash_occupancy)
  );

  // STAGE 2: WAY COMPARE AND PARITY
  logic                   s1_valid;
  logic                   s1_record;
  logic                   s1_insert;
  logic                   s1_delete;
  logic                   s1_entry_read;
  logic                   s1_entry_write;
  logic                   s1_counters;
  logic                   s1_clk;
  logic [1:0]             s1_kind;
  logic [TAG_BITS-1:0]    s1_tag;
  logic [KEY_BITS-1:0]    s1_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_record <= 1'b0;
      s1_insert <= 1'b0;
      s1_delete <= 1'b0;
      s1_entry_read <= 1'b0;
      s1_entry_write <= 1'b0;
      s1_counters <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_record <= in_record;
      s1_insert <= in_insert;
      s1_delete <= in_delete;
      s1_entry_read <= in_entry_read;
      s1_entry_write <= in_entry_write;
      s1_counters <= in_counters;
    end
  end

  veq_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_kind <= in_kind;
    s1_tag <= in_tag;
    s1_key <= in_key;
    s1_stash_match <= stash_match;
  end

  logic [1:0]            way_match;
  logic [1:0]            way_parity_error;
  logic [1:0]            way_free;
  logic [FIELD_BITS-1:0] way_fields [2];
  logic                  lookup_hit;
  logic [FIELD_BITS-1:0] lookup_fields;

  for (genvar way = 0; way < 2; way++) begin : g_check
    veq_bank_way_check u_check (
      .entry        (way_read_data[way]),
      .key          (s1_key),
      .match        (way_match[way]),
      .parity_error (way_parity_error[way]),
      .free         (way_free[way]),
      .fields       (way_fields[way])
    );
  end

  // Hit select, way 0 first, then way 1, then the stash
  assign lookup_hit = (|way_match) | (|s1_stash_match);

  always_comb begin
    if (way_match[0]) begin
      lookup_fields = way_fields[0];
    end else if (way_match[1]) begin
      lookup_fields = way_fields[1];
    end else begin
      lookup_fields = stash_fields;
    end
  end

  // STAGE 3: OUTCOME, TABLE UPDATE AND RESPONSE
  logic                   s2_record;
  logic                   s2_insert;
  logic                   s2_delete;
  logic                   s2_entry_read;
  logic                   s2_entry_write;
  logic                   s2_counters;
  logic                   s2_clk;
  logic [1:0]             s2_kind;
  logic                   s2_hit;
  logic                   s2_parity_error;
  logic [1:0]             s2_way_match;
  logic [1:0]             s2_way_free;
  logic [FIELD_BITS-1:0]  s2_fields;
  logic [STASH_DEPTH-1:0] s2_stash_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_record <= 1'b0;
      s2_insert <= 1'b0;
      s2_delete <= 1'b0;
      s2_entry_read <= 1'b0;
      s2_entry_write <= 1'b0;
      s2_counters <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_record <= s1_record;
      s2_insert <= s1_insert;
      s2_delete <= s1_delete;
      s2_entry_read <= s1_entry_read;
      s2_entry_write <= s1_entry_write;
      s2_counters <= s1_counters;
    end
  end

  veq_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_kind <= s1_kind;
    s2_tag <= s1_tag;
    s2_hit <= lookup_hit;
    s2_parity_error <= |way_parity_error;
    s2_way_match <= way_match;
    s2_way_free <= way_free;
    s2_fields <= lookup_fields;
    s2_stash_match <= s1_stash_match;
  end

  // Record outcome
  logic s2_rewrite;
  logic s2_kill;
  logic count_miss;
  logic count_parity;

  assign s2_rewrite = s2_record & s2_hit & ~s2_parity_error;
  assign s2_kill = s2_record & ~s2_rewrite;
  assign count_miss = s2_record & ~s2_hit & ~s2_parity_error;
  assign count_parity = s2_record & s2_parity_error;

  // Insert placement, the key's own entry first, then a free way, then a free stash entry
  logic [1:0]             insert_way;
  logic [STASH_DEPTH-1:0] insert_stash;
  logic [1:0]             insert_place;
  logic                   insert_failed;

  always_comb begin
    insert_way = 2'b00;
    insert_stash = '0;
    insert_place = PLACE_WAY0;
    insert_failed = 1'b0;
    if (s2_way_match[0]) begin
      insert_way = 2'b01;
    end else if (s2_way_match[1]) begin
      insert_way = 2'b10;
      insert_place = PLACE_WAY1;
    end else if (|s2_stash_match) begin
      insert_stash = s2_stash_match;
      insert_place = PLACE_STASH;
    end else if (s2_way_free[0]) begin
      insert_way = 2'b01;
    end else if (s2_way_free[1]) begin
      insert_way = 2'b10;
      insert_place = PLACE_WAY1;
    end else if (stash_room) begin
      insert_stash = stash_first_free;
      insert_place = PLACE_STASH;
    end else begin
      insert_failed = 1'b1;
    end
  end

  // Table writes
  // A delete clears every copy of its key, since an entry write can leave more than one.
  logic                   delete_found;
  logic [1:0]             entry_write_way;
  logic [1:0]             way_write_next;
  logic [STASH_DEPTH-1:0] stash_write_next;

  assign delete_found = (|s2_way_match) | (|s2_stash_match);
  assign entry_write_way = update_way ? 2'b10 : 2'b01;

  assign way_write_next = ({2{s2_insert}} & insert_way)
                        | ({2{s2_delete}} & s2_way_match)
                        | ({2{s2_entry_write}} & entry_write_way);
  assign stash_write_next = ({STASH_DEPTH{s2_insert}} & insert_stash)
                          | ({STASH_DEPTH{s2_delete}} & s2_stash_match);

  // Bank counters, read and advanced in this stage only
  logic [23:0] miss_count;
  logic [11:0] parity_count;
  logic [11:0] insert_failure_count;

  veq_bank_counter #(
    .WIDTH (24)
  ) u_miss_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (count_miss),
    .count     (miss_count)
  );

  veq_bank_counter #(
    .WIDTH (12)
  ) u_parity_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (count_parity),
    .count     (parity_count)
  );

  veq_bank_counter #(
    .WIDTH (12)
  ) u_insert_failure_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (s2_insert & insert_failed),
    .count     (insert_failure_count)
  );

  // Response word
  logic        s2_respond;
  logic [3:0]  response_status;
  logic [59:0] response_payload;

  assign s2_respond = s2_insert | s2_delete | s2_entry_read | s2_entry_write | s2_counters;

  always_comb begin
    response_status = STATUS_OK;
    response_payload = '0;
    if (s2_insert) begin
      if (insert_failed) begin
        response_status = STATUS_FULL;
      end else begin
        response_payload[1:0] = insert_place;
      end
    end else if (s2_delete) begin
      if (!delete_found) begin
        response_status = STATUS_NOT_FOUND;
      end
    end else if (s2_entry_read) begin
      if (s2_parity_error) begin
        response_status = STATUS_PARITY;
      end else if (s2_hit) begin
        response_payload[59:48] = s2_fields[FIELD_VM_LSB +: VM_BITS];
        response_payload[47:28] = s2_fields[FIELD_VSID_LSB +: VSID_BITS];
        response_payload[27:8] = s2_fields[FIELD_VPASID_LSB +: VPASID_BITS];
        response_payload[7:0] = s2_fields[FIELD_QUEUE_LSB +: QUEUE_BITS];
      end else begin
        response_status = STATUS_NOT_FOUND;
      end
    end else if (s2_counters) begin
      response_payload[53:30] = miss_count;
      response_payload[29:18] = parity_count;
      response_payload[17:6] = insert_failure_count;
      response_payload[5:0] = stash_occupancy;
    end
  end

  // OUTPUT STAGE: RECORD REWRITE AND TABLE WRITE
  logic                  s3_valid;
  logic                  s3_rewrite;
  logic                  s3_kill;
  logic                  s3_respond;
  logic                  s3_clk;
  logic [1:0]            s3_kind;
  logic [TAG_BITS-1:0]   s3_tag;
  logic [FIELD_BITS-1:0] s3_fields;
  logic [RSP_BITS-1:0]   s3_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_rewrite <= 1'b0;
      s3_kill <= 1'b0;
      s3_respond <= 1'b0;
      s3_way_write <= '0;
      s3_stash_write <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_rewrite <= s2_rewrite;
      s3_kill <= s2_kill;
      s3_respond <= s2_respond;
      s3_way_write <= way_write_next;
      s3_stash_write <= stash_write_next;
    end
  end

  veq_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_kind <= s2_kind;
    s3_tag <= s2_tag;
    s3_fields <= s2_fields;
    s3_response <= {response_status, response_payload};
  end

  logic [DATA_BITS-1:0] merged_data;

  always_comb begin
    merged_data = payload;
    if (s3_rewrite) begin
      merged_data[RECORD_SID_LSB +: VSID_BITS] = s3_fields[FIELD_VSID_LSB +: VSID_BITS];
      merged_data[RECORD_PASID_LSB +: VPASID_BITS] = s3_fields[FIELD_VPASID_LSB +: VPASID_BITS];
      merged_data[RECORD_VM_LSB +: VM_BITS] = s3_fields[FIELD_VM_LSB +: VM_BITS];
    end
    if (s3_respond) begin
      merged_data[RESPONSE_LSB +: RSP_BITS] = s3_response;
    end
  end

  // OUTPUT REGISTER
  // The bus is all-zero outside ret_valid, so the group also loads once after each
  // packet and in reset.
  logic ret_clk;
  logic ret_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= s3_valid;
    end
  end

  veq_clock_gate u_ret_gate (
    .clk       (clk),
    .enable    (s3_valid | ret_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ret_clk)
  );

  assign ret_load = rst_n & s3_valid;

  always_ff @(posedge ret_clk) begin
    if (ret_load) begin
      ret_kind <= s3_kind;
      ret_tag <= s3_tag;
      ret_kill <= s3_kill;
      ret_queue <= s3_rewrite ? s3_fields[FIELD_QUEUE_LSB +: QUEUE_BITS] : '0;
      ret_data <= merged_data;
    end else begin
      ret_kind <= '0;
      ret_tag <= '0;
      ret_kill <= 1'b0;
      ret_queue <= '0;
      ret_data <= '0;
    end
  end

  // UPDATE HOLD CHECKS
  // The ways are single port and the stash and update register have one writer, so the
  // bank relies on the top's update hold. Nothing may enter until an update's writes land.
  logic update_in_flight;

  assign update_in_flight = s1_insert | s1_delete | s1_entry_write
                          | s2_insert | s2_delete | s2_entry_write
                          | (|s3_way_write) | (|s3_stash_write);

  always @(posedge clk) begin
    if (rst_n) begin
      way_port_shared: assert (!(in_table_read && (|s3_way_write)));
      update_overtaken: assert (!(in_valid && update_in_flight));
      packet_before_init: assert (!(dsp_valid && !init_done));
    end
  end

endmodule
