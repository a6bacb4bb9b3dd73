# The banks' dsp_ budget is 650 ps from the clock, and their views see only their own setup behind the pins, so
# the round holds the top's share at 630 ps, as place.tcl does at 600 ps before legalization and routing. The
# routed top of the run of 22:25 reached bank 2's dsp_ pins at 689.3 ps (make port-budgets). The bound is for
# repair only and is not part of the constraints.
set dispatch_pins [get_pins {u_bank*/dsp_*}]
set_max_delay 630 -from [all_registers -clock_pins] -to $dispatch_pins
set ::eco_bounds_undo {unset_path_exceptions -from [all_registers -clock_pins] -to $dispatch_pins}
report_worst_slack -max -digits 1
