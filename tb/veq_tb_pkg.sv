// Settings of the bench's AXI slave and the sensor model's codes and event log.
package veq_tb_pkg;

  // AXI SLAVE SETTINGS
  int unsigned aw_ready_percent;       // chance that awready is offered in a cycle
  int unsigned w_ready_percent;
  bit          aw_stall;               // awready held low
  bit          w_stall;
  bit          alternate_stall;        // AW and W ready in turns of alternate_length cycles
  int unsigned alternate_length;
  bit          aw_block_enable;        // awready held low while this address is offered
  logic [47:0] aw_block_address;
  int unsigned b_delay_min;            // cycles from a complete write to its response
  int unsigned b_delay_max;
  bit          b_hold_all;             // responses withheld
  logic [15:0] b_hold_ids;             // responses of these IDs withheld
  int unsigned b_error_percent;        // chance of SLVERR on a response
  int unsigned b_spacing;              // idle cycles after each response
  logic [47:0] b_hold_addresses [$];   // responses of writes to these addresses withheld
  bit          w_beat_limit;           // wready only while w_beats_left is not 0
  int unsigned w_beats_left;

  // SENSOR MODEL
  logic [11:0] sensor_codes [16];      // codes given by successive conversions
  int unsigned sensor_conversions;     // conversions since power-up
  realtime     strobe_times [$];       // clk edges that sampled read_strobe high
  bit          strobe_enables [$];
  logic [5:0]  strobe_trims [$];
  realtime     toggle_times [$];       // ref_clk edges that toggled code_toggle
  logic [11:0] toggle_codes [$];

endpackage
