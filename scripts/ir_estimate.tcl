# Run by openroad with TOP_CORNER=tt: IR_DB, IR_OUT, IR_BANK_LOGIC_MW and IR_RING_LOGIC_MW, with TOP_BUILD and
# TOP_ABSTRACTS for flow/veq_top/setup.tcl.

set supply_volts 0.7
set limit_pct {VDD 2.0 VSS 2.0 VDD_SNS 2.0}
set source_size 1.6

set failures 0
proc result {name ok detail} {
  global failures
  puts [format "%s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

source flow/veq_top/setup.tcl
read_db $::env(IR_DB)
read_sdc constraints/veq_top_func.sdc
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, so the extraction rules' figures are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement
file mkdir $::env(IR_OUT)

# ANALYSIS POWERS
# The specification's figures for the SRAMs and the sensor. A partition's abstract carries no power, so its
# own cells come in from the caller, and the top's cells are timed here at the default activity.
set sram_mw [expr {2 * 3.0 + 4 * 1.0}]
set master_mw [dict create \
  veq_bank [expr {$sram_mw + $::env(IR_BANK_LOGIC_MW)}] \
  veq_ring [expr {3.0 + 2 * 1.0 + 4 * 1.0 + $::env(IR_RING_LOGIC_MW)}] \
  droop_sensor 1.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $master_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $master_mw $master] / 1000.0}]
    puts [format "POWER %-8s %6.2f mW" [$inst getName] [dict get $master_mw $master]]
  }
}
report_power

# SOURCES
# The bump points of sign-off's configuration, each a square of one strap width on M9.
set config [open signoff/veq_top.toml]
set text [read $config]
close $config
if {![regexp {\n\[power\]\n(.*?)\n\n} $text -> power_table]} {
  result sources 0 "no \[power\] table in signoff/veq_top.toml"
  exit 1
}

# ANALYSIS
foreach net {VDD VSS VDD_SNS} {
  set volts [expr {$net eq "VSS" ? 0.0 : $supply_volts}]
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $power_table -> points]} {
    result $net 0 "no sources for $net"
    continue
  }
  set vsrc [open $::env(IR_OUT)/$net.vsrc w]
  set count 0
  foreach {- layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $points] {
    if {$layer ne "M9"} {
      result $net 0 "source on $layer at $x $y, only M9 is fed"
    }
    puts $vsrc "$x, $y, $source_size, $volts"
    incr count
  }
  close $vsrc

  set_pdnsim_net_voltage -net $net -voltage $volts
  if {[catch {analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.vsrc \
        -voltage_file $::env(IR_OUT)/$net.voltage.csv -error_file $::env(IR_OUT)/$net.error.txt} message]} {
    result $net 0 "analyze_power_grid failed: $message"
    continue
  }

  # The worst drop is read at the instance terminals, a rise for VSS.
  set csv [open $::env(IR_OUT)/$net.voltage.csv]
  gets $csv
  set terminals 0
  set worst 0.0
  set worst_at ""
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      result $net 0 "unread line in $net.voltage.csv: $line"
      continue
    }
    set drop [expr {abs($volts - [lindex $fields 5])}]
    incr terminals
    if {$drop > $worst} {
      set worst $drop
      set worst_at "[lindex $fields 0]/[lindex $fields 1] at [lindex $fields 3] [lindex $fields 4]"
    }
  }
  close $csv
  set percent [expr {100.0 * $worst / $supply_volts}]
  set limit [dict get $limit_pct $net]
  result $net [expr {$terminals > 0 && $percent <= $limit}] \
    [format "%.2f mV, %.3f%% (limit %.1f%%) from %d sources, worst at %s of %d terminals" \
      [expr {1000.0 * $worst}] $percent $limit $count $worst_at $terminals]
}

exit [expr {$failures > 0}]
