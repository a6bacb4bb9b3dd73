# The banks' dsp_ budget is 680 ps from the mean clock arrival at the bank's registers, and their views see only
# their own setup behind the pins, so the round holds the top's share at 630 ps from that arrival, as place.tcl
# does at 600 ps before the tree, when every clock arrival is zero. With the tree built, a path to a dsp_ pin
# counts from the clock source, so each bank's bound adds the top's clock arrival at its clk pin and the bank's
# mean insertion delay (TOP_ABSTRACTS/veq_bank_insertion.txt). The routed top of the run of 22:25 reached bank
# 2's dsp_ pins at 689.3 ps (make port-budgets). The bounds are for repair only and not part of the constraints.
set file [open $::env(TOP_ABSTRACTS)/veq_bank_insertion.txt]
set insertion [string trim [read $file]]
close $file
set ::eco_bounds_undo {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set arrival [get_property [get_pins $bank/clk] arrival_max_rise]
  set bound [expr {630.0 + $arrival + $insertion}]
  puts [format "ECO bound %s dsp_ %.1f ps from the clock source (clk pin %.1f ps, insertion %.1f ps)" $bank \
    $bound $arrival $insertion]
  set_max_delay $bound -from [all_registers -clock_pins] -to [get_pins $bank/dsp_*]
  append ::eco_bounds_undo "unset_path_exceptions -from \[all_registers -clock_pins\] -to \[get_pins $bank/dsp_*\]\n"
}
report_worst_slack -max -digits 1
