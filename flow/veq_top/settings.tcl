# OUTLINE
set outline_aspect 2.0                ;# width over height
set min_row_height 98.0               ;# 84 um SRAM plus a 14 um row strip
set spine_height 25.0                 ;# about 600 horizontal bus wires on M2, M4 and M6
set channel_width 10.0                ;# plain channel between banks, 12 um at most
set min_west_strip 50.0               ;# ingress, skid, dispatch and response registers
set min_east_strip 10.0               ;# port buffers, pins level with the ring writer's

# SENSOR
set sensor_x_fraction 0.6             ;# centre from the west edge
set sensor_y_fraction 0.25            ;# centre from the south edge
set sensor_keepout 5.0                ;# ring free of cells and of M1 to M4

# ROUTING AND POWER LAYERS
set top_signal_layers {M1 M2 M3 M4 M5 M6 M7}
set top_power_layers {M8 M9}
set partition_signal_layers {M1 M2 M3 M4 M5 M6}
set partition_utilization 0.54

# PORT PINS
set pin_pitch 0.144                   ;# three M4 tracks
