// Ring writer pipeline: input register, R1 table reads, R2 update, R3 write-back.
module veq_ring_pipe
  import veq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ret_valid,
  input  logic [1:0]   ret_kind,
  input  logic [5:0]   ret_tag,
  input  logic         ret_kill,
  input  logic [7:0]   ret_queue,
  input  logic [255:0] ret_data,

  output logic         buffer_write,        // record body into the write buffer at R1
  output logic [5:0]   buffer_tag,
  output logic [255:0] buffer_data,

  output logic         finish_valid,        // packet at R3
  output logic [5:0]   finish_tag,
  output logic [7:0]   finish_queue,
  output logic         finish_write,        // record appended to its ring
  output logic [42:0]  finish_address,      // awaddr[47:5] of the record
  output logic         finish_sync,
  output logic [23:0]  finish_sequence,
  output logic         finish_msi,          // MSI raised
  output logic [45:0]  finish_msi_address,  // MSI address[47:2]
  output logic [31:0]  finish_msi_data,
  input  logic         msi_room,

  input  logic [15:0]  error_count,
  output logic         rrsp_valid,
  output logic [63:0]  rrsp_data,

  output logic         init_done
);

  // INIT SWEEP
  logic [7:0] sweep_count;
  logic       sweeping;

  assign sweeping = !init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'hff) begin
        init_done <= 1'b1;
      end
    end
  end

  // INPUT REGISTER (R1)
  logic         r1_valid;
  logic [1:0]   r1_kind;
  logic [5:0]   r1_tag;
  logic         r1_kill;
  logic [7:0]   r1_ret_queue;
  logic [255:0] r1_data;
  logic         r1_clk;

  veq_clock_gate u_r1_gate (
    .clk       (clk),
    .enable    (ret_valid),
    .scan_en   (scan_en),
    .gated_clk (r1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= ret_valid;
    end
  end

  always_ff @(posedge r1_clk) begin
    r1_kind <= ret_kind;
    r1_tag <= ret_tag;
    r1_kill <= ret_kill;
    r1_ret_queue <= ret_queue;
    r1_data <= ret_data;
  end

  // R1 DECODE
  logic [7:0] r1_queue;
  logic [7:0] r1_op;
  logic       r1_record;
  logic       r1_token;
  logic       r1_sync;
  logic       r1_config;
  logic       r1_ring_setup;
  logic       r1_coalesce_setup;
  logic       r1_consumer_index;
  logic       r1_overflow_clear;
  logic       r1_queue_read;
  logic       r1_writer_status;
  logic       r1_passthrough;
  logic       r1_bad_op;
  logic       r1_state_read;
  logic       r1_state_write;
  logic       r1_ring_read;

  assign r1_op = r1_data[7:0];

  always_comb begin
    case (r1_kind)
      KIND_RECORD: r1_queue = r1_ret_queue;
      KIND_CONFIG: r1_queue = r1_data[15:8];
      default:     r1_queue = r1_data[7:0];
    endcase
  end

  assign r1_record = r1_valid && r1_kind == KIND_RECORD && !r1_kill;
  assign r1_token = r1_valid && r1_kind == KIND_TOKEN;
  assign r1_sync = r1_valid && r1_kind == KIND_SYNC;
  assign r1_config = r1_valid && r1_kind == KIND_CONFIG;

  assign r1_ring_setup = r1_config && r1_op == OP_RING_SETUP;
  assign r1_coalesce_setup = r1_config && r1_op == OP_COALESCE_SETUP;
  assign r1_consumer_index = r1_config && r1_op == OP_CONSUMER_INDEX;
  assign r1_overflow_clear = r1_config && r1_op == OP_OVERFLOW_CLEAR;
  assign r1_queue_read = r1_config && r1_op == OP_QUEUE_READ;
  assign r1_writer_status = r1_config && r1_op == OP_WRITER_STATUS;

  always_comb begin
    case (r1_op)
      OP_TABLE_INSERT,
      OP_TABLE_DELETE,
      OP_ENTRY_READ,
      OP_ENTRY_WRITE,
      OP_BANK_COUNTERS,
      OP_SENSOR_CONTROL,
      OP_SENSOR_READ: r1_passthrough = r1_config;
      default:        r1_passthrough = 1'b0;
    endcase
  end

  assign r1_bad_op = r1_config && !r1_passthrough && !r1_ring_setup && !r1_coalesce_setup
                     && !r1_consumer_index && !r1_overflow_clear && !r1_queue_read && !r1_writer_status;

  assign r1_state_write = r1_record || r1_token || r1_ring_setup || r1_coalesce_setup
                          || r1_consumer_index || r1_overflow_clear;
  assign r1_state_read = r1_state_write || r1_queue_read;
  assign r1_ring_read = r1_record || r1_token;

  // WRITE BUFFER FILL
  // The body goes into the write buffer at R1 under its fresh tag. Only a
  // few fields travel on to R2 and R3.
  assign buffer_write = r1_record;
  assign buffer_tag = r1_tag;
  assign buffer_data = r1_data;

  // RING TABLE
  logic         ring_enable;
  logic         ring_write;
  logic [7:0]   ring_address;
  logic [127:0] ring_write_data;
  logic [127:0] ring_word;

  // Ring setup writes its entry at R1 in place of the read.
  assign ring_write = sweeping || r1_ring_setup;
  assign ring_enable = ring_write || r1_ring_read;
  assign ring_address = sweeping ? sweep_count : r1_queue;
  assign ring_write_data = {1'b0, r1_data[254:128] & {127{!sweeping}}};

  veq_sram_256x128 u_ring_table (
    .clk        (clk),
    .enable     (ring_enable),
    .write      (ring_write),
    .address    (ring_address),
    .write_data (ring_write_data),
    .read_data  (ring_word)
  );

  // QUEUE STATE
  logic [1:0]       state_read;
  logic [1:0]       state_write;
  logic [6:0]       state_write_address;
  logic [63:0]      state_write_data;
  logic [1:0][63:0] state_word;
  logic             r3_valid;
  logic [7:0]       r3_queue;
  logic             r3_state_write;
  logic [63:0]      r3_final_word;

  assign state_write_address = sweeping ? sweep_count[6:0] : r3_queue[7:1];
  assign state_write_data = sweeping ? 64'd0 : r3_final_word;

  for (genvar k = 0; k < 2; k++) begin : g_state
    assign state_read[k] = r1_state_read && r1_queue[0] == k[0];
    assign state_write[k] = sweeping || (r3_valid && r3_state_write && r3_queue[0] == k[0]);

    veq_rf_128x64 u_state (
      .clk           (clk),
      .write         (state_write[k]),
      .write_address (state_write_address),
      .write_data    (state_write_data),
      .write_mask    ({64{1'b1}}),
      .read          (state_read[k]),
      .read_address  (r1_queue[7:1]),
      .read_data     (state_word[k])
    );
  end

  // FORWARD SELECT
  logic       r2_valid;
  logic [7:0] r2_queue;
  logic       r2_state_write;
  logic       r1_forward_near;
  logic       r1_forward_far;

  assign r1_forward_near = r2_valid && r2_state_write && r2_queue == r1_queue;
  assign r1_forward_far = r3_valid && r3_state_write && r3_queue == r1_queue;

  // R2 REGISTERS
  logic        r2_record;
  logic        r2_token;
  logic        r2_sync;
  logic        r2_config;
  logic        r2_ring_setup;
  logic        r2_coalesce_setup;
  logic        r2_consumer_index;
  logic        r2_overflow_clear;
  logic        r2_queue_read;
  logic        r2_writer_status;
  logic        r2_passthrough;
  logic        r2_bad_op;
  logic        r2_forward_near;
  logic        r2_forward_far;
  logic [5:0]  r2_tag;
  logic [15:0] r2_parameter;
  logic [63:0] r2_payload;
  logic        r2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
      r2_record <= 1'b0;
      r2_token <= 1'b0;
      r2_sync <= 1'b0;
      r2_config <= 1'b0;
      r2_ring_setup <= 1'b0;
      r2_coalesce_setup <= 1'b0;
      r2_consumer_index <= 1'b0;
      r2_overflow_clear <= 1'b0;
      r2_queue_read <= 1'b0;
      r2_writer_status <= 1'b0;
      r2_passthrough <= 1'b0;
      r2_bad_op <= 1'b0;
      r2_state_write <= 1'b0;
      r2_forward_near <= 1'b0;
      r2_forward_far <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      r2_record <= r1_record;
      r2_token <= r1_token;
      r2_sync <= r1_sync;
      r2_config <= r1_config;
      r2_ring_setup <= r1_ring_setup;
      r2_coalesce_setup <= r1_coalesce_setup;
      r2_consumer_index <= r1_consumer_index;
      r2_overflow_clear <= r1_overflow_clear;
      r2_queue_read <= r1_queue_read;
      r2_writer_status <= r1_writer_status;
      r2_passthrough <= r1_passthrough;
      r2_bad_op <= r1_bad_op;
      r2_state_write <= r1_state_write;
      r2_forward_near <= r1_forward_near;
      r2_forward_far <= r1_forward_far;
    end
  end

  always_ff @(posedge clk) begin
    r2_tag <= r1_tag;
    r2_queue <= r1_queue;
  end

  veq_clock_gate u_r2_gate (
    .clk       (clk),
    .enable    (r1_config || r1_sync),
    .scan_en   (scan_en),
    .gated_clk (r2_clk)
  );

  // A sync carries its sequence number where a configuration packet carries
  // its response word.
  always_ff @(posedge r2_clk) begin
    r2_parameter <= r1_data[143:128];
    if (r1_sync) begin
      r2_payload <= {40'd0, r1_data[31:8]};
    end else begin
      r2_payload <= r1_data[127:64];
    end
  end

  // R2 OLD STATE
  logic [63:0] r3_word;
  logic [63:0] r4_word;
  logic [63:0] old_word;
  logic [15:0] old_producer;
  logic [15:0] old_consumer;
  logic        old_overflow;
  logic [7:0]  old_count;
  logic [7:0]  old_threshold;
  logic [5:0]  old_timer;
  logic [5:0]  old_limit;

  always_comb begin
    if (r2_forward_near) begin
      old_word = r3_final_word;
    end else if (r2_forward_far) begin
      old_word = r4_word;
    end else if (r2_queue[0]) begin
      old_word = state_word[1];
    end else begin
      old_word = state_word[0];
    end
  end

  assign old_producer = old_word[QS_PROD_LSB +: 16];
  assign old_consumer = old_word[QS_CONS_LSB +: 16];
  assign old_overflow = old_word[QS_OVERFLOW];
  assign old_count = old_word[QS_COUNT_LSB +: 8];
  assign old_threshold = old_word[QS_THRESHOLD_LSB +: 8];
  assign old_timer = old_word[QS_TIMER_LSB +: 6];
  assign old_limit = old_word[QS_LIMIT_LSB +: 6];

  // R2 RING ENTRY
  logic [42:0] ring_base;
  logic [3:0]  ring_log2;
  logic [45:0] ring_msi_address;
  logic [31:0] ring_msi_data;
  logic        ring_msi_enable;
  logic        ring_enabled;

  assign ring_base = ring_word[RING_BASE_LSB +: 43];
  assign ring_log2 = ring_word[RING_LOG2_LSB +: 4];
  assign ring_msi_address = ring_word[RING_MSI_ADDR_LSB +: 46];
  assign ring_msi_data = ring_word[RING_MSI_DATA_LSB +: 32];
  assign ring_msi_enable = ring_word[RING_MSI_ENABLE];
  assign ring_enabled = ring_word[RING_ENABLE];

  // R2 FULL CHECK AND OFFSET
  logic [15:0] size_mask;
  logic        ring_full;
  logic        written;
  logic        drop_full;
  logic        drop_disabled;
  logic [14:0] offset;

  assign size_mask = 16'h7fff >> (4'd15 - ring_log2);

  // The full check runs on each candidate word ahead of the forward select,
  // which keeps the register-file read off the select on this path. The near
  // word is taken before its MSI update, which leaves both indices alone.
  logic [3:0] full_candidate;

  function automatic logic word_full(input logic [63:0] word, input logic [15:0] mask);
    logic [15:0] used_slots;
    used_slots = word[QS_PROD_LSB +: 16] - word[QS_CONS_LSB +: 16];
    word_full = |(used_slots & ~mask);
  endfunction

  assign full_candidate[0] = word_full(state_word[0], size_mask);
  assign full_candidate[1] = word_full(state_word[1], size_mask);
  assign full_candidate[2] = word_full(r3_word, size_mask);
  assign full_candidate[3] = word_full(r4_word, size_mask);

  always_comb begin
    if (r2_forward_near) begin
      ring_full = full_candidate[2];
    end else if (r2_forward_far) begin
      ring_full = full_candidate[3];
    end else if (r2_queue[0]) begin
      ring_full = full_candidate[1];
    end else begin
      ring_full = full_candidate[0];
    end
  end
  assign written = r2_record && ring_enabled && !ring_full;
  assign drop_full = r2_record && ring_enabled && ring_full;
  assign drop_disabled = r2_record && !ring_enabled;
  assign offset = old_producer[14:0] & size_mask[14:0];

  // R2 COALESCING
  logic [7:0] count_step;
  logic [5:0] timer_step;
  logic       timer_live;
  logic       count_due;
  logic       timer_due;
  logic       deferred_due;
  logic       record_timer_due;
  logic       msi_due;

  assign count_step = (old_count == 8'hff) ? 8'hff : old_count + 8'd1;
  assign timer_step = (old_timer == 6'h3f) ? 6'h3f : old_timer + 6'd1;
  assign timer_live = r2_token && old_count != 8'd0;
  assign count_due = written && ring_msi_enable && old_threshold != 8'd0 && count_step >= old_threshold;
  assign timer_due = timer_live && ring_msi_enable && old_limit != 6'd0 && timer_step >= old_limit;

  // A count MSI that found the table full is raised by the next record or
  // by the queue's next token visit, whichever comes first.
  assign deferred_due = r2_token && ring_msi_enable && old_threshold != 8'd0 && old_count >= old_threshold;

  // A written record also raises the MSI when the timer has reached a non-zero limit: a timer MSI that found
  // the table full, or a limit that a coalescing setup lowered to or below the timer.
  assign record_timer_due = written && ring_msi_enable && old_limit != 6'd0 && old_timer >= old_limit;
  assign msi_due = count_due || timer_due || deferred_due || record_timer_due;

  // R2 NEW STATE
  logic [15:0] new_producer;
  logic [15:0] new_consumer;
  logic        new_overflow;
  logic [7:0]  new_count;
  logic [7:0]  new_threshold;
  logic [5:0]  new_timer;
  logic [5:0]  new_limit;
  logic [63:0] new_word;

  always_comb begin
    if (r2_ring_setup) begin
      new_producer = 16'd0;
    end else if (written) begin
      new_producer = old_producer + 16'd1;
    end else begin
      new_producer = old_producer;
    end
  end

  always_comb begin
    if (r2_ring_setup) begin
      new_consumer = 16'd0;
    end else if (r2_consumer_index) begin
      new_consumer = r2_parameter;
    end else begin
      new_consumer = old_consumer;
    end
  end

  assign new_overflow = drop_full || (old_overflow && !r2_ring_setup && !r2_overflow_clear);

  always_comb begin
    if (r2_ring_setup) begin
      new_count = 8'd0;
    end else if (written) begin
      new_count = count_step;
    end else begin
      new_count = old_count;
    end
  end

  always_comb begin
    if (r2_ring_setup) begin
      new_timer = 6'd0;
    end else if (timer_live) begin
      new_timer = timer_step;
    end else begin
      new_timer = old_timer;
    end
  end

  assign new_threshold = r2_coalesce_setup ? r2_parameter[7:0] : old_threshold;
  assign new_limit = r2_coalesce_setup ? r2_parameter[13:8] : old_limit;

  always_comb begin
    new_word = 64'd0;
    new_word[QS_PROD_LSB +: 16] = new_producer;
    new_word[QS_CONS_LSB +: 16] = new_consumer;
    new_word[QS_OVERFLOW] = new_overflow;
    new_word[QS_COUNT_LSB +: 8] = new_count;
    new_word[QS_THRESHOLD_LSB +: 8] = new_threshold;
    new_word[QS_TIMER_LSB +: 6] = new_timer;
    new_word[QS_LIMIT_LSB +: 6] = new_limit;
  end

  // R2 RESPONSE
  logic [63:0] queue_report;
  logic [63:0] r2_response;

  assign queue_report = {17'd0, old_timer, old_count, old_overflow, old_consumer, old_producer};

  always_comb begin
    if (r2_passthrough || r2_sync) begin
      r2_response = r2_payload;
    end else if (r2_queue_read) begin
      r2_response = queue_report;
    end else if (r2_bad_op) begin
      r2_response = {STATUS_BAD_OP, 60'd0};
    end else begin
      r2_response = 64'd0;
    end
  end

  // R3 REGISTERS
  logic [5:0]  r3_tag;
  logic        r3_written;
  logic        r3_drop_full;
  logic        r3_drop_disabled;
  logic        r3_msi_due;
  logic        r3_sync;
  logic        r3_config;
  logic        r3_writer_status;
  logic [42:0] r3_base;
  logic [14:0] r3_offset;
  logic [45:0] r3_msi_address;
  logic [31:0] r3_msi_data;
  logic [63:0] r3_response;
  logic        r3_word_clk;
  logic        r3_ring_clk;
  logic        r3_response_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
      r3_state_write <= 1'b0;
      r3_written <= 1'b0;
      r3_drop_full <= 1'b0;
      r3_drop_disabled <= 1'b0;
      r3_msi_due <= 1'b0;
      r3_sync <= 1'b0;
      r3_config <= 1'b0;
      r3_writer_status <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      r3_state_write <= r2_state_write;
      r3_written <= written;
      r3_drop_full <= drop_full;
      r3_drop_disabled <= drop_disabled;
      r3_msi_due <= msi_due;
      r3_sync <= r2_sync;
      r3_config <= r2_config;
      r3_writer_status <= r2_writer_status;
    end
  end

  always_ff @(posedge clk) begin
    r3_tag <= r2_tag;
    r3_queue <= r2_queue;
  end

  veq_clock_gate u_r3_word_gate (
    .clk       (clk),
    .enable    (r2_state_write),
    .scan_en   (scan_en),
    .gated_clk (r3_word_clk)
  );

  always_ff @(posedge r3_word_clk) begin
    r3_word <= new_word;
  end

  veq_clock_gate u_r3_ring_gate (
    .clk       (clk),
    .enable    (r2_record || r2_token),
    .scan_en   (scan_en),
    .gated_clk (r3_ring_clk)
  );

  always_ff @(posedge r3_ring_clk) begin
    r3_base <= ring_base;
    r3_offset <= offset;
    r3_msi_address <= ring_msi_address;
    r3_msi_data <= ring_msi_data;
  end

  veq_clock_gate u_r3_response_gate (
    .clk       (clk),
    .enable    (r2_config || r2_sync),
    .scan_en   (scan_en),
    .gated_clk (r3_response_clk)
  );

  always_ff @(posedge r3_response_clk) begin
    r3_response <= r2_response;
  end

  // R3 MSI AND WRITE-BACK WORD
  // When the MSI table is full the count and timer stay as computed, so the
  // queue is still due at its next record or token visit.
  always_comb begin
    r3_final_word = r3_word;
    if (finish_msi) begin
      r3_final_word[QS_COUNT_LSB +: 8] = 8'd0;
      r3_final_word[QS_TIMER_LSB +: 6] = 6'd0;
    end
  end

  assign finish_valid = r3_valid;
  assign finish_tag = r3_tag;
  assign finish_queue = r3_queue;
  assign finish_write = r3_written;
  assign finish_address = r3_base + {28'd0, r3_offset};
  assign finish_sync = r3_sync;
  assign finish_sequence = r3_response[23:0];
  assign finish_msi = r3_msi_due && msi_room;
  assign finish_msi_address = r3_msi_address;
  assign finish_msi_data = r3_msi_data;

  // LAST WRITE
  // The register file returns the old word when it is written in the same
  // cycle, so the word written two packets ahead is kept one more cycle.
  logic [7:0] r4_queue;
  logic       r4_valid;
  logic       r4_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid && r3_state_write;
    end
  end

  veq_clock_gate u_r4_gate (
    .clk       (clk),
    .enable    (r3_valid && r3_state_write),
    .scan_en   (scan_en),
    .gated_clk (r4_clk)
  );

  always_ff @(posedge r4_clk) begin
    r4_queue <= r3_queue;
    r4_word <= r3_final_word;
  end

  // WRITER STATUS COUNTS
  logic [15:0] full_drop_count;
  logic [15:0] disabled_drop_count;
  logic        full_drop_clk;
  logic        disabled_drop_clk;

  veq_clock_gate u_full_drop_gate (
    .clk       (clk),
    .enable    (!rst_n || (r3_drop_full && full_drop_count != 16'hffff)),
    .scan_en   (scan_en),
    .gated_clk (full_drop_clk)
  );

  always_ff @(posedge full_drop_clk) begin
    if (!rst_n) begin
      full_drop_count <= '0;
    end else begin
      full_drop_count <= full_drop_count + 16'd1;
    end
  end

  veq_clock_gate u_disabled_drop_gate (
    .clk       (clk),
    .enable    (!rst_n || (r3_drop_disabled && disabled_drop_count != 16'hffff)),
    .scan_en   (scan_en),
    .gated_clk (disabled_drop_clk)
  );

  always_ff @(posedge disabled_drop_clk) begin
    if (!rst_n) begin
      disabled_drop_count <= '0;
    end else begin
      disabled_drop_count <= disabled_drop_count + 16'd1;
    end
  end

  // RESPONSE REGISTER
  logic rrsp_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrsp_valid <= 1'b0;
    end else begin
      rrsp_valid <= r3_valid && r3_config;
    end
  end

  veq_clock_gate u_rrsp_gate (
    .clk       (clk),
    .enable    (!rst_n || rrsp_valid || (r3_valid && r3_config)),
    .scan_en   (scan_en),
    .gated_clk (rrsp_clk)
  );

  always_ff @(posedge rrsp_clk) begin
    if (!rst_n) begin
      rrsp_data <= '0;
    end else if (!(r3_valid && r3_config)) begin
      rrsp_data <= '0;
    end else if (r3_writer_status) begin
      rrsp_data <= {STATUS_OK, 12'd0, error_count, disabled_drop_count, full_drop_count};
    end else begin
      rrsp_data <= r3_response;
    end
  end

  // CHECKS
  logic r2_state_read;
  logic near_match;
  logic far_match;

  assign r2_state_read = r2_state_write || r2_queue_read;
  assign near_match = r3_valid && r3_state_write && r3_queue == r2_queue;
  assign far_match = r4_valid && r4_queue == r2_queue;

  a_idle_in_sweep: assert property (@(posedge clk) disable iff (!rst_n) !(sweeping && r1_valid));
  a_ring_one_access: assert property (@(posedge clk) disable iff (!rst_n) !(r1_ring_read && ring_write));
  // Each queue has its own state word, and a packet takes the whole word of
  // exactly the nearest earlier write to its own queue.
  a_forward_near: assert property (@(posedge clk) disable iff (!rst_n) !r2_state_read || r2_forward_near == near_match);
  a_forward_far: assert property (@(posedge clk) disable iff (!rst_n) !r2_state_read || r2_forward_far == far_match);
  // A due MSI that finds the table full leaves the count and timer due.
  a_full_msi_stays_due: assert property (@(posedge clk) disable iff (!rst_n)
    !(r3_valid && r3_msi_due && !msi_room) || (r3_final_word == r3_word && r3_word[QS_COUNT_LSB +: 8] != 8'd0));

endmodule
