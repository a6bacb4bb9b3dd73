// AXI4 write slave of the bench, reset with the block.
module veq_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        awvalid,
  output logic        awready,
  input  logic [3:0]  awid,
  input  logic [47:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  output logic        bvalid,
  input  logic        bready,
  output logic [3:0]  bid,
  output logic [1:0]  bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  logic   aw_offer;
  logic   w_offer;
  longint cycle;
  longint aw_count;                  // addresses accepted since reset
  longint w_count;                   // data beats accepted since reset
  longint id_writes [16][$];         // write numbers of each ID without a response, oldest first
  logic [3:0] write_id [longint];
  logic [47:0] write_address [longint];
  longint due [longint];             // cycle from which a complete write may be answered
  logic   next_bvalid;
  logic [3:0] next_bid;
  logic [1:0] next_bresp;
  bit     alternate_phase;
  longint quiet_until;               // no new response before this cycle

  initial begin
    aw_offer = 1'b0;
    w_offer = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    next_bvalid = 1'b0;
    next_bid = '0;
    next_bresp = '0;
    cycle = 0;
    quiet_until = 0;
    alternate_phase = 1'b0;
    aw_count = 0;
    w_count = 0;
  end

  // The block must not see awready for an address the bench is holding back.
  assign awready = aw_offer && !(veq_tb_pkg::aw_block_enable && awvalid && awaddr == veq_tb_pkg::aw_block_address);
  assign wready = w_offer;

  function automatic bit offer(input int unsigned percent);
    offer = ($urandom_range(99) < percent);
  endfunction

  function automatic bit address_held(input logic [47:0] address);
    address_held = 1'b0;
    foreach (veq_tb_pkg::b_hold_addresses[i]) begin
      if (veq_tb_pkg::b_hold_addresses[i] == address) begin
        address_held = 1'b1;
      end
    end
  endfunction

  // HANDSHAKES AND RESPONSE CHOICE
  always @(posedge clk) begin
    logic [3:0] candidates [$];
    candidates.delete();
    cycle <= cycle + 1;
    if (rst_n !== 1'b1) begin
      aw_count = 0;
      w_count = 0;
      for (int id = 0; id < 16; id++) begin
        id_writes[id].delete();
      end
      write_id.delete();
      write_address.delete();
      due.delete();
      next_bvalid = 1'b0;
    end else begin
      if (awvalid && awready) begin
        write_id[aw_count] = awid;
        write_address[aw_count] = awaddr;
        id_writes[awid].push_back(aw_count);
        if (aw_count < w_count) begin
          due[aw_count] = cycle + longint'($urandom_range(veq_tb_pkg::b_delay_max, veq_tb_pkg::b_delay_min));
        end
        aw_count = aw_count + 1;
      end
      if (wvalid && wready) begin
        if (veq_tb_pkg::w_beat_limit && veq_tb_pkg::w_beats_left > 0) begin
          veq_tb_pkg::w_beats_left--;
        end
        if (w_count < aw_count) begin
          due[w_count] = cycle + longint'($urandom_range(veq_tb_pkg::b_delay_max, veq_tb_pkg::b_delay_min));
        end
        w_count = w_count + 1;
      end
      if (bvalid && bready) begin
        write_address.delete(id_writes[bid][0]);
        void'(id_writes[bid].pop_front());
        next_bvalid = 1'b0;
        quiet_until = cycle + longint'(veq_tb_pkg::b_spacing);
      end
      if (!next_bvalid && !veq_tb_pkg::b_hold_all && cycle >= quiet_until) begin
        for (int id = 0; id < 16; id++) begin
          if (id_writes[id].size() > 0 && !veq_tb_pkg::b_hold_ids[id] && !address_held(write_address[id_writes[id][0]])) begin
            if (due.exists(id_writes[id][0]) && due[id_writes[id][0]] <= cycle) begin
              candidates.push_back(4'(id));
            end
          end
        end
        if (candidates.size() > 0) begin
          next_bid = candidates[$urandom_range(candidates.size() - 1)];
          next_bresp = offer(veq_tb_pkg::b_error_percent) ? 2'b10 : 2'b00;
          next_bvalid = 1'b1;
          due.delete(id_writes[next_bid][0]);
        end
      end
    end
  end

  // OUTPUTS CHANGE AWAY FROM THE ACTIVE EDGE
  always @(negedge clk) begin
    if (veq_tb_pkg::alternate_stall) begin
      if (veq_tb_pkg::alternate_length != 0 && cycle % longint'(veq_tb_pkg::alternate_length) == 0) begin
        alternate_phase = !alternate_phase;
      end
      aw_offer <= alternate_phase;
      w_offer <= !alternate_phase;
    end else begin
      aw_offer <= !veq_tb_pkg::aw_stall && offer(veq_tb_pkg::aw_ready_percent);
      w_offer <= !veq_tb_pkg::w_stall && offer(veq_tb_pkg::w_ready_percent) &&
                 !(veq_tb_pkg::w_beat_limit && veq_tb_pkg::w_beats_left == 0);
    end
    bvalid <= next_bvalid;
    bid <= next_bid;
    bresp <= next_bresp;
  end

endmodule
