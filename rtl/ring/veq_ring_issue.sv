// Record order for the AW and W streams, MSI slots and in-order retirement.
module veq_ring_issue
  import veq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       finish_valid,    // packet at R3
  input  logic [5:0] finish_tag,
  input  logic       finish_write,    // record appended to its ring
  output logic [5:0] entry_slot,      // order slot of the record at R3

  input  logic       buffer_write,
  input  logic [5:0] buffer_tag,

  input  logic       aw_space,
  input  logic       cap_open,
  input  logic       w_space,
  input  logic       msi_ready,       // MSI table head may go

  input  logic       aw_accept,       // record AW accepted at the port
  input  logic [5:0] aw_accept_tag,
  input  logic       w_accept,        // record W accepted at the port
  input  logic [5:0] w_accept_tag,

  output logic       aw_issue,
  output logic [5:0] aw_slot,
  output logic [5:0] aw_tag,
  output logic       w_issue,
  output logic [5:0] w_tag,
  output logic       msi_start,
  output logic       crd_valid
);

  // ORDER QUEUE
  // Written records take consecutive slots at R3. The AW and W streams read
  // the slots in order, each with its own pointer, so packets that write
  // nothing cost neither stream a cycle.
  logic [TAG_BITS:0]                 queued;
  logic [TAG_BITS:0]                 aw_read;
  logic [TAG_BITS:0]                 w_read;
  logic [TAGS-1:0][TAG_BITS-1:0]     slot_tag;
  logic                              aw_pending;
  logic                              w_pending;

  assign entry_slot = queued[TAG_BITS-1:0];
  assign aw_slot = aw_read[TAG_BITS-1:0];
  assign aw_tag = slot_tag[aw_slot];
  assign w_tag = slot_tag[w_read[TAG_BITS-1:0]];
  assign aw_pending = aw_read != queued;
  assign w_pending = w_read != queued;

  // An MSI goes in where both streams stand at the same record, and takes
  // both of its beats before the next record beat.
  assign msi_start = msi_ready && aw_read == w_read && aw_space && w_space && cap_open;
  assign aw_issue = !msi_start && aw_pending && aw_space && cap_open;
  assign w_issue = !msi_start && w_pending && w_space;

  for (genvar s = 0; s < TAGS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (finish_valid && finish_write && entry_slot == s[TAG_BITS-1:0]) begin
        slot_tag[s] <= finish_tag;
      end
    end
  end

  // RETIREMENT
  // Tags reach R3 in order, so the retirement pointer counts positions with
  // one bit more than the tag and compares them with the arrivals.
  logic [TAG_BITS:0]   arrival;
  logic [TAG_BITS:0]   retire_pointer;
  logic [TAGS-1:0]     tag_write;
  logic [TAGS-1:0]     aw_done;
  logic [TAGS-1:0]     w_done;
  logic [TAG_BITS-1:0] retire_tag;
  logic                retire;

  assign retire_tag = retire_pointer[TAG_BITS-1:0];
  assign retire = retire_pointer != arrival
                  && (!tag_write[retire_tag] || (aw_done[retire_tag] && w_done[retire_tag]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= '0;
      queued <= '0;
      aw_read <= '0;
      w_read <= '0;
      retire_pointer <= '0;
      crd_valid <= 1'b0;
    end else begin
      arrival <= arrival + {{TAG_BITS{1'b0}}, finish_valid};
      queued <= queued + {{TAG_BITS{1'b0}}, finish_valid && finish_write};
      aw_read <= aw_read + {{TAG_BITS{1'b0}}, aw_issue};
      w_read <= w_read + {{TAG_BITS{1'b0}}, w_issue};
      retire_pointer <= retire_pointer + {{TAG_BITS{1'b0}}, retire};
      crd_valid <= retire;
    end
  end

  // TAG STATE
  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic arrive;

    assign arrive = finish_valid && finish_tag == t[TAG_BITS-1:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_write[t] <= 1'b0;
        aw_done[t] <= 1'b0;
        w_done[t] <= 1'b0;
      end else if (arrive) begin
        tag_write[t] <= finish_write;
        aw_done[t] <= 1'b0;
        w_done[t] <= 1'b0;
      end else begin
        aw_done[t] <= aw_done[t] || (aw_accept && aw_accept_tag == t[TAG_BITS-1:0]);
        w_done[t] <= w_done[t] || (w_accept && w_accept_tag == t[TAG_BITS-1:0]);
      end
    end
  end

  // CHECKS
  logic [TAG_BITS:0] live_count;
  logic [TAG_BITS:0] buffer_age;
  logic [TAG_BITS:0] aw_accept_age;
  logic [TAG_BITS:0] w_accept_age;

  assign live_count = arrival - retire_pointer;
  assign buffer_age = {1'b0, 6'(buffer_tag - retire_tag)};
  assign aw_accept_age = {1'b0, 6'(aw_accept_tag - retire_tag)};
  assign w_accept_age = {1'b0, 6'(w_accept_tag - retire_tag)};

  a_in_order_arrival: assert property (@(posedge clk) disable iff (!rst_n)
    !finish_valid || finish_tag == arrival[TAG_BITS-1:0]);
  a_live_limit: assert property (@(posedge clk) disable iff (!rst_n) live_count <= 7'(TAGS));
  a_order_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(finish_valid && finish_write) || (7'(queued - aw_read) < 7'(TAGS) && 7'(queued - w_read) < 7'(TAGS)));
  // A write-buffer entry is filled only under a tag that has retired.
  a_buffer_free: assert property (@(posedge clk) disable iff (!rst_n) !buffer_write || buffer_age >= live_count);
  a_aw_accept_live: assert property (@(posedge clk) disable iff (!rst_n)
    !aw_accept || (aw_accept_age < live_count && tag_write[aw_accept_tag] && !aw_done[aw_accept_tag]));
  a_w_accept_live: assert property (@(posedge clk) disable iff (!rst_n)
    !w_accept || (w_accept_age < live_count && tag_write[w_accept_tag] && !w_done[w_accept_tag]));
  // Credits return in tag order for packets that have reached R3, never
  // ahead of the arrivals.
  a_retire_order: assert property (@(posedge clk) disable iff (!rst_n) !retire || live_count != '0);

endmodule
