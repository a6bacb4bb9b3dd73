# SUPPLY NETS
# VDD_SNS is its own net from its own bump to the sensor, and the sensor shares VSS.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern {^u_sensor$} -pin_pattern {^VDD_SNS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# TOP GRID
# Rails on M1 and M2 climb to sparse M5 straps, and those to the M8 and M9 mesh that the bumps feed.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Cut pitches keep the stacked vias to the deck's spacing on V6 and V8.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition brings VDD and VSS out on M6. M7 straps over it join them to the M8 mesh.
define_pdn_grid -macro -cells {veq_bank veq_ring} -name partitions -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 10.24 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# SENSOR
# The sensor's M5 supply pins reach its own M6 straps; the VDD_SNS bump lands on them later.
define_pdn_grid -macro -cells {droop_sensor} -name sensor -voltage_domains CORE -halo {5 5 5 5}
add_pdn_stripe -grid sensor -layer M6 -width 0.544 -spacing 0.544 -pitch 4.0 -offset 1.0 -nets {VDD_SNS VSS}
add_pdn_connect -grid sensor -layers {M5 M6}

pdngen
