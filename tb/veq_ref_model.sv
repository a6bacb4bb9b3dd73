// Reference model of Kettledrum-VEQ at its ports, written from the interface specification.
package veq_ref_model;

  import veq_pkg::*;

  localparam int STASH_ENTRIES = 32;   // stash entries in each bank
  localparam int VISIT_SLACK = 32;     // cycles of doubt on the earliest token visit of a queue

  typedef enum int {
    CHECK_EXACT,
    CHECK_SENSOR,
    CHECK_STATUS,
    CHECK_QUEUE
  } response_check_e;

  typedef struct {
    logic [63:0]     word;
    response_check_e check;
    logic [7:0]      op;
    longint          accept_cycle;
    int              sensor_read;     // sensor reads ahead of this one since reset
    bit              sensor_enable;
    logic [5:0]      sensor_trim;
    int              error_floor;     // error responses seen when the read was accepted
    logic [7:0]      queue;
    bit              count_known;
    int              count_low;
    int              count_high;
  } expected_response_t;

  typedef struct {
    logic [47:0]  address;
    logic [3:0]   id;
    logic [255:0] data;
    logic [7:0]   queue;
    longint       accept_cycle;
    int           serial;
  } expected_record_t;

  typedef struct {
    logic [31:0] data;
    logic [7:0]  queue;
    int          records_before;      // records of the queue written ahead of the marker
    longint      accept_cycle;
  } expected_sync_t;

  typedef struct {
    logic [7:0]  queue;
    logic [3:0]  id;
    logic [47:0] address;
    logic [31:0] data;
    int          records_before;      // record writes of the ID up to the raising packet
    bit          optional;            // the MSI table may have been full at the raise
    bit          out_of_band;         // timer MSI or a queue whose count is not followed
    int          point;               // records written to the queue at the raise
    int          epoch;               // ring setups of the queue at the raise
    longint      accept_cycle;
  } msi_candidate_t;

  class veq_model;

    // BANK TABLES
    logic [127:0] ways [BANKS][2][256];
    bit           stash_valid [BANKS][STASH_ENTRIES];
    logic [127:0] stash_entry [BANKS][STASH_ENTRIES];
    int           miss_count [BANKS];
    int           parity_count [BANKS];
    int           insert_fail_count [BANKS];

    // RING TABLE AND QUEUE STATE
    logic [42:0]  ring_base [QUEUES];
    logic [3:0]   ring_log2 [QUEUES];
    logic [45:0]  msi_address [QUEUES];
    logic [31:0]  msi_data [QUEUES];
    bit           msi_enable [QUEUES];
    bit           ring_enable [QUEUES];
    logic [15:0]  producer [QUEUES];
    logic [15:0]  consumer [QUEUES];
    bit           overflow [QUEUES];
    logic [7:0]   threshold [QUEUES];
    logic [5:0]   limit [QUEUES];
    int           full_drops;
    int           disabled_drops;
    int           error_responses;

    // COALESCING COUNT
    // The count is the records written since the last MSI that was really raised. An MSI
    // raised while the table may have been full is open until the output shows it, so the
    // count is then a range.
    int           written [QUEUES];
    int           raised_at [QUEUES];
    int           open_points [QUEUES][$];
    int           epoch [QUEUES];
    bit           count_lost [QUEUES];
    int           lost_floor [QUEUES];
    int           first_floor [QUEUES];   // ID records when the count last left zero
    bit           visit_used [QUEUES];

    // SENSOR
    bit           sensor_enable;
    logic [5:0]   sensor_trim;
    int           sensor_reads;

    // EXPECTED OUTPUTS
    expected_response_t responses [$];
    expected_record_t   records [$];
    expected_sync_t     syncs [$];
    msi_candidate_t     msis [$];
    int                 record_serial;
    int                 id_records [16];
    int                 queue_records [QUEUES];
    int                 msi_occupancy;
    longint             release_cycle;
    bit                 trace;

    function new();
      reset(0);
    endfunction

    function void reset(input longint release_at);
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < 256; s++) begin
          ways[b][0][s] = '0;
          ways[b][1][s] = '0;
        end
        for (int e = 0; e < STASH_ENTRIES; e++) begin
          stash_valid[b][e] = 1'b0;
          stash_entry[b][e] = '0;
        end
        miss_count[b] = 0;
        parity_count[b] = 0;
        insert_fail_count[b] = 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        ring_base[q] = '0;
        ring_log2[q] = '0;
        msi_address[q] = '0;
        msi_data[q] = '0;
        msi_enable[q] = 1'b0;
        ring_enable[q] = 1'b0;
        producer[q] = '0;
        consumer[q] = '0;
        overflow[q] = 1'b0;
        threshold[q] = '0;
        limit[q] = '0;
        written[q] = 0;
        raised_at[q] = 0;
        open_points[q].delete();
        epoch[q] = 0;
        count_lost[q] = 1'b0;
        lost_floor[q] = 0;
        first_floor[q] = 0;
        visit_used[q] = 1'b0;
        queue_records[q] = 0;
      end
      for (int id = 0; id < 16; id++) begin
        id_records[id] = 0;
      end
      full_drops = 0;
      disabled_drops = 0;
      error_responses = 0;
      sensor_enable = 1'b0;
      sensor_trim = '0;
      sensor_reads = 0;
      responses.delete();
      records.delete();
      syncs.delete();
      msis.delete();
      record_serial = 0;
      msi_occupancy = 0;
      release_cycle = release_at;
    endfunction

    // HELPERS
    static function int saturate(input int value, input int bits);
      int top;
      top = (1 << bits) - 1;
      saturate = (value > top) ? top : value;
    endfunction

    static function logic [127:0] make_entry(input logic [39:0] key, input logic [11:0] vm,
                                             input logic [19:0] vsid, input logic [19:0] vpasid,
                                             input logic [7:0] queue);
      logic [127:0] entry;
      entry = '0;
      entry[ENTRY_VALID] = 1'b1;
      entry[ENTRY_KEY_LSB +: KEY_BITS] = key;
      entry[ENTRY_VM_LSB +: VM_BITS] = vm;
      entry[ENTRY_VSID_LSB +: VSID_BITS] = vsid;
      entry[ENTRY_VPASID_LSB +: VPASID_BITS] = vpasid;
      entry[ENTRY_QUEUE_LSB +: QUEUE_BITS] = queue;
      entry[ENTRY_PARITY] = ^entry[126:0];
      make_entry = entry;
    endfunction

    static function bit parity_good(input logic [127:0] entry);
      parity_good = (^entry) == 1'b0;
    endfunction

    static function bit entry_holds(input logic [127:0] entry, input logic [39:0] key);
      entry_holds = entry[ENTRY_VALID] && entry[ENTRY_KEY_LSB +: KEY_BITS] == key;
    endfunction

    function int stash_find(input int bank, input logic [39:0] key);
      stash_find = -1;
      for (int e = 0; e < STASH_ENTRIES; e++) begin
        if (stash_find < 0 && stash_valid[bank][e] && stash_entry[bank][e][ENTRY_KEY_LSB +: KEY_BITS] == key) begin
          stash_find = e;
        end
      end
    endfunction

    function int stash_free(input int bank);
      stash_free = -1;
      for (int e = 0; e < STASH_ENTRIES; e++) begin
        if (stash_free < 0 && !stash_valid[bank][e]) begin
          stash_free = e;
        end
      end
    endfunction

    function int stash_used(input int bank);
      stash_used = 0;
      for (int e = 0; e < STASH_ENTRIES; e++) begin
        stash_used += int'(stash_valid[bank][e]);
      end
    endfunction

    function longint visit_earliest(input int queue);
      visit_earliest = release_cycle + longint'(TOKEN_INTERVAL) * longint'(queue) - longint'(VISIT_SLACK);
    endfunction

    // Range of the coalescing count of a queue.
    function void count_range(input int queue, output int low, output int high);
      int last;
      last = raised_at[queue];
      foreach (open_points[queue][i]) begin
        if (open_points[queue][i] > last) begin
          last = open_points[queue][i];
        end
      end
      low = saturate(written[queue] - last, 8);
      high = saturate(written[queue] - raised_at[queue], 8);
    endfunction

    // A token visit raises an MSI when the timer reaches its limit, or when a count MSI
    // was deferred because the table was full. A timer MSI that the full table deferred, or
    // whose limit a coalescing setup lowered to the timer, is raised by the next written
    // record instead. Runs are shorter than one round of visits, so each queue is visited at
    // most once.
    function bit visit_may_raise(input int queue, input longint now);
      int low;
      int high;
      bit timer_fires;
      bit count_fires;
      count_range(queue, low, high);
      timer_fires = limit[queue] != 0 && (high > 0 || count_lost[queue]);
      count_fires = threshold[queue] != 0 && (high >= int'(threshold[queue]) || count_lost[queue]);
      visit_may_raise = msi_enable[queue] && !visit_used[queue] && (timer_fires || count_fires) &&
                        now >= visit_earliest(queue);
    endfunction

    // MSIs that the model cannot place in the table's order take room that it must keep free.
    function int msi_reserve();
      int low;
      int high;
      msi_reserve = 0;
      for (int q = 0; q < QUEUES; q++) begin
        if (msi_enable[q] && !visit_used[q] && (limit[q] != 0 || threshold[q] != 0)) begin
          count_range(q, low, high);
          if (count_lost[q] || limit[q] != 0 || high >= int'(threshold[q])) begin
            msi_reserve++;
          end
        end else if (msi_enable[q] && count_lost[q]) begin
          msi_reserve++;
        end
      end
    endfunction

    // PACKETS IN ACCEPTANCE ORDER
    function void process(input logic [1:0] kind, input logic [39:0] key, input logic [255:0] data,
                          input longint now);
      case (kind)
        KIND_RECORD: process_record(key, data, now);
        KIND_CONFIG: process_config(key, data, now);
        KIND_SYNC:   process_sync(data, now);
        default:     ;
      endcase
    endfunction

    function void process_record(input logic [39:0] key, input logic [255:0] data, input longint now);
      logic [9:0]   hash;
      int           bank;
      int           set;
      logic [127:0] way0;
      logic [127:0] way1;
      logic [127:0] entry;
      int           slot;
      bit           hit;
      logic [7:0]   queue;
      logic [255:0] body;
      logic [15:0]  occupancy;
      expected_record_t write;

      hash = key_hash(key);
      bank = int'(hash[1:0]);
      set = int'(hash[9:2]);
      way0 = ways[bank][0][set];
      way1 = ways[bank][1][set];
      if (!parity_good(way0) || !parity_good(way1)) begin
        parity_count[bank] = saturate(parity_count[bank] + 1, 12);
        return;
      end
      hit = 1'b1;
      slot = stash_find(bank, key);
      if (entry_holds(way0, key)) begin
        entry = way0;
      end else if (entry_holds(way1, key)) begin
        entry = way1;
      end else if (slot >= 0) begin
        entry = stash_entry[bank][slot];
      end else begin
        hit = 1'b0;
        entry = '0;
      end
      if (!hit) begin
        miss_count[bank] = saturate(miss_count[bank] + 1, 24);
        return;
      end

      body = data;
      body[RECORD_SID_LSB +: VSID_BITS] = entry[ENTRY_VSID_LSB +: VSID_BITS];
      body[RECORD_PASID_LSB +: VPASID_BITS] = entry[ENTRY_VPASID_LSB +: VPASID_BITS];
      body[RECORD_VM_LSB +: VM_BITS] = entry[ENTRY_VM_LSB +: VM_BITS];
      queue = entry[ENTRY_QUEUE_LSB +: QUEUE_BITS];

      if (!ring_enable[queue]) begin
        disabled_drops = saturate(disabled_drops + 1, 16);
        return;
      end
      occupancy = producer[queue] - consumer[queue];
      if (32'(occupancy) >= (32'd1 << ring_log2[queue])) begin
        overflow[queue] = 1'b1;
        full_drops = saturate(full_drops + 1, 16);
        return;
      end

      write.address = {ring_base[queue], 5'd0} +
                      (48'(producer[queue] & 16'((32'd1 << ring_log2[queue]) - 1)) << 5);
      write.id = queue[3:0];
      write.data = body;
      write.queue = queue;
      write.accept_cycle = now;
      write.serial = record_serial;
      records.push_back(write);
      record_serial++;
      producer[queue] = producer[queue] + 16'd1;
      id_records[queue[3:0]]++;
      queue_records[queue]++;
      count_record(queue, now);
    endfunction

    function void count_record(input logic [7:0] queue, input longint now);
      int low;
      int high;
      bit certain;
      bit timer_may_fire;
      msi_candidate_t msi;

      count_range(int'(queue), low, high);
      if (high == 0) begin
        first_floor[queue] = id_records[queue[3:0]];
      end

      // A record raises the timer MSI once a visit has taken the timer to the limit. The one visit
      // of a run takes it to 1 at most, and only from a count that is not 0. The model knows neither
      // the visit's cycle nor the table's room, so the count may return to 0 at this record.
      timer_may_fire = msi_enable[queue] && limit[queue] == 6'd1 && !visit_used[queue] &&
                       (high > 0 || count_lost[queue]) && now >= visit_earliest(int'(queue));
      written[queue]++;
      if (timer_may_fire) begin
        open_points[queue].push_back(written[queue]);
      end
      if (count_lost[queue] || !msi_enable[queue] || threshold[queue] == 0) begin
        return;
      end
      count_range(int'(queue), low, high);
      if (low < int'(threshold[queue]) && high >= int'(threshold[queue])) begin
        count_lost[queue] = 1'b1;
        lost_floor[queue] = id_records[queue[3:0]];
        return;
      end
      if (low < int'(threshold[queue])) begin
        return;
      end
      certain = (msi_occupancy + msi_reserve()) < MSI_SLOTS;
      msi.queue = queue;
      msi.id = queue[3:0];
      msi.address = {msi_address[queue], 2'b00};
      msi.data = msi_data[queue];
      msi.records_before = id_records[queue[3:0]];
      msi.optional = !certain;
      msi.out_of_band = 1'b0;
      msi.point = written[queue];
      msi.epoch = epoch[queue];
      msi.accept_cycle = now;
      msis.push_back(msi);
      if (trace) begin
        $display("TRACE %0d MODEL MSI raised for queue %0d, %s, %0d in the table, %0d reserved", now, queue,
                 certain ? "certain" : "open", msi_occupancy, msi_reserve());
      end
      msi_occupancy++;
      if (certain) begin
        raised_at[queue] = written[queue];
        open_points[queue].delete();
      end else begin
        open_points[queue].push_back(written[queue]);
      end
    endfunction

    function void process_sync(input logic [255:0] data, input longint now);
      expected_sync_t marker;
      marker.data = data[31:0];
      marker.queue = data[7:0];
      marker.records_before = queue_records[data[7:0]];
      marker.accept_cycle = now;
      syncs.push_back(marker);
    endfunction

    function void process_config(input logic [39:0] key, input logic [255:0] data, input longint now);
      expected_response_t response;
      logic [7:0]   op;
      logic [7:0]   queue;
      logic [9:0]   hash;
      int           bank;
      int           set;
      logic [127:0] way0;
      logic [127:0] way1;
      logic [127:0] entry;
      int           slot;
      logic [3:0]   status;
      logic [59:0]  payload;
      int           low;
      int           high;

      op = data[7:0];
      queue = data[15:8];
      hash = key_hash(key);
      bank = int'(hash[1:0]);
      set = int'(hash[9:2]);
      way0 = ways[bank][0][set];
      way1 = ways[bank][1][set];
      slot = stash_find(bank, key);
      status = STATUS_OK;
      payload = '0;
      response.check = CHECK_EXACT;
      response.op = op;
      response.accept_cycle = now;
      response.sensor_read = 0;
      response.sensor_enable = 1'b0;
      response.sensor_trim = '0;
      response.error_floor = error_responses;
      response.queue = queue;
      response.count_known = 1'b1;
      response.count_low = 0;
      response.count_high = 0;

      case (op)
        OP_TABLE_INSERT: begin
          entry = make_entry(key, data[139:128], data[159:140], data[179:160], data[187:180]);
          if (parity_good(way0) && entry_holds(way0, key)) begin
            ways[bank][0][set] = entry;
            payload[1:0] = 2'd0;
          end else if (parity_good(way1) && entry_holds(way1, key)) begin
            ways[bank][1][set] = entry;
            payload[1:0] = 2'd1;
          end else if (slot >= 0) begin
            stash_entry[bank][slot] = entry;
            payload[1:0] = 2'd2;
          end else if (!way0[ENTRY_VALID] || !parity_good(way0)) begin
            ways[bank][0][set] = entry;
            payload[1:0] = 2'd0;
          end else if (!way1[ENTRY_VALID] || !parity_good(way1)) begin
            ways[bank][1][set] = entry;
            payload[1:0] = 2'd1;
          end else if (stash_free(bank) >= 0) begin
            slot = stash_free(bank);
            stash_valid[bank][slot] = 1'b1;
            stash_entry[bank][slot] = entry;
            payload[1:0] = 2'd2;
          end else begin
            status = STATUS_FULL;
            insert_fail_count[bank] = saturate(insert_fail_count[bank] + 1, 12);
          end
        end
        OP_TABLE_DELETE: begin
          status = STATUS_NOT_FOUND;
          if (parity_good(way0) && entry_holds(way0, key)) begin
            ways[bank][0][set] = '0;
            status = STATUS_OK;
          end
          if (parity_good(way1) && entry_holds(way1, key)) begin
            ways[bank][1][set] = '0;
            status = STATUS_OK;
          end
          for (int e = 0; e < STASH_ENTRIES; e++) begin
            if (stash_valid[bank][e] && stash_entry[bank][e][ENTRY_KEY_LSB +: KEY_BITS] == key) begin
              stash_valid[bank][e] = 1'b0;
              status = STATUS_OK;
            end
          end
        end
        OP_ENTRY_READ: begin
          if (!parity_good(way0) || !parity_good(way1)) begin
            status = STATUS_PARITY;
          end else begin
            if (entry_holds(way0, key)) begin
              entry = way0;
            end else if (entry_holds(way1, key)) begin
              entry = way1;
            end else if (slot >= 0) begin
              entry = stash_entry[bank][slot];
            end else begin
              entry = '0;
              status = STATUS_NOT_FOUND;
            end
            if (status == STATUS_OK) begin
              payload[59:48] = entry[ENTRY_VM_LSB +: VM_BITS];
              payload[47:28] = entry[ENTRY_VSID_LSB +: VSID_BITS];
              payload[27:8] = entry[ENTRY_VPASID_LSB +: VPASID_BITS];
              payload[7:0] = entry[ENTRY_QUEUE_LSB +: QUEUE_BITS];
            end
          end
        end
        OP_ENTRY_WRITE: begin
          ways[bank][int'(data[16])][set] = data[255:128];
        end
        OP_BANK_COUNTERS: begin
          payload[53:30] = 24'(miss_count[bank]);
          payload[29:18] = 12'(parity_count[bank]);
          payload[17:6] = 12'(insert_fail_count[bank]);
          payload[5:0] = 6'(stash_used(bank));
        end
        OP_RING_SETUP: begin
          ring_base[queue] = data[170:128];
          ring_log2[queue] = data[174:171];
          msi_address[queue] = data[220:175];
          msi_data[queue] = data[252:221];
          msi_enable[queue] = data[253];
          ring_enable[queue] = data[254];
          producer[queue] = '0;
          consumer[queue] = '0;
          overflow[queue] = 1'b0;
          written[queue] = 0;
          raised_at[queue] = 0;
          open_points[queue].delete();
          epoch[queue]++;
          count_lost[queue] = 1'b0;
        end
        OP_COALESCE_SETUP: begin
          threshold[queue] = data[135:128];
          limit[queue] = data[141:136];
        end
        OP_CONSUMER_INDEX: begin
          consumer[queue] = data[143:128];
        end
        OP_OVERFLOW_CLEAR: begin
          overflow[queue] = 1'b0;
        end
        OP_QUEUE_READ: begin
          count_range(int'(queue), low, high);
          payload[15:0] = producer[queue];
          payload[31:16] = consumer[queue];
          payload[32] = overflow[queue];
          payload[40:33] = 8'(low);
          response.check = CHECK_QUEUE;
          response.count_known = !count_lost[queue];
          response.count_low = low;
          response.count_high = high;
        end
        OP_WRITER_STATUS: begin
          payload[15:0] = 16'(full_drops);
          payload[31:16] = 16'(disabled_drops);
          response.check = CHECK_STATUS;
        end
        OP_SENSOR_CONTROL: begin
          sensor_enable = data[128];
          sensor_trim = data[134:129];
        end
        OP_SENSOR_READ: begin
          response.check = CHECK_SENSOR;
          response.sensor_read = sensor_reads;
          response.sensor_enable = sensor_enable;
          response.sensor_trim = sensor_trim;
          sensor_reads++;
        end
        default: begin
          status = STATUS_BAD_OP;
        end
      endcase
      response.word = {status, payload};
      responses.push_back(response);
    endfunction

    // MSI ORDER
    // Called for an MSI address accepted on AXI. The table is a FIFO, so the MSI is the oldest
    // candidate that is still open, and open candidates ahead of it were never raised.
    // Timer MSIs and MSIs of queues whose count is not followed come out of band.
    function bit match_msi(input logic [47:0] address, input logic [3:0] id, input longint now,
                           output msi_candidate_t found);
      int index;
      index = -1;
      found.queue = '0;
      found.id = '0;
      found.address = '0;
      found.data = '0;
      found.records_before = 0;
      found.optional = 1'b0;
      found.out_of_band = 1'b0;
      found.point = 0;
      found.epoch = 0;
      found.accept_cycle = 0;
      for (int i = 0; i < msis.size(); i++) begin
        if (index < 0) begin
          if (msis[i].address == address && msis[i].id == id) begin
            index = i;
          end else if (!msis[i].optional) begin
            break;
          end
        end
      end
      if (index >= 0) begin
        for (int i = 0; i < index; i++) begin
          resolve_deferred(msis[0]);
          msis.pop_front();
        end
        found = msis.pop_front();
        resolve_raised(found);
        return 1'b1;
      end
      for (int q = 0; q < QUEUES; q++) begin
        if (msi_enable[q] && {msi_address[q], 2'b00} == address && q[3:0] == id) begin
          if (visit_may_raise(q, now)) begin
            found.queue = 8'(q);
            found.id = id;
            found.address = address;
            found.data = msi_data[q];
            found.records_before = first_floor[q];
            found.out_of_band = 1'b1;
            visit_used[q] = 1'b1;
            raised_at[q] = written[q];
            open_points[q].delete();
            return 1'b1;
          end
          if (count_lost[q]) begin
            found.queue = 8'(q);
            found.id = id;
            found.address = address;
            found.data = msi_data[q];
            found.records_before = lost_floor[q];
            found.out_of_band = 1'b1;
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function void resolve_deferred(input msi_candidate_t msi);
      msi_occupancy--;
      if (msi.optional && msi.epoch == epoch[msi.queue]) begin
        foreach (open_points[msi.queue][i]) begin
          if (open_points[msi.queue][i] == msi.point) begin
            open_points[msi.queue].delete(i);
            break;
          end
        end
      end
    endfunction

    function void resolve_raised(input msi_candidate_t msi);
      int keep [$];
      if (msi.optional && msi.epoch == epoch[msi.queue]) begin
        if (msi.point > raised_at[msi.queue]) begin
          raised_at[msi.queue] = msi.point;
        end
        foreach (open_points[msi.queue][i]) begin
          if (open_points[msi.queue][i] > msi.point) begin
            keep.push_back(open_points[msi.queue][i]);
          end
        end
        open_points[msi.queue] = keep;
      end
    endfunction

    // An MSI from the table has left on AXI.
    function void msi_issued();
      msi_occupancy--;
    endfunction

    // Open candidates still waiting once everything has drained were never raised.
    function void close_open_msis();
      msi_candidate_t keep [$];
      foreach (msis[i]) begin
        if (msis[i].optional) begin
          resolve_deferred(msis[i]);
        end else begin
          keep.push_back(msis[i]);
        end
      end
      msis = keep;
    endfunction

    function int certain_msis();
      certain_msis = 0;
      foreach (msis[i]) begin
        certain_msis += int'(!msis[i].optional);
      end
    endfunction

  endclass

endpackage
