set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set level_dirs [dict create veq_top $::env(FLAT_TOP_DIR) veq_bank $::env(FLAT_BANK_DIR) veq_ring $::env(FLAT_RING_DIR)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sensor_lib [expr {[info exists ::env(FLAT_SENSOR_LIB)] ? $::env(FLAT_SENSOR_LIB) \
  : "views/droop_sensor_[string tolower $corner].lib"}]
set sdc constraints/veq_top_$mode.sdc

# INPUTS
if {$corner ni {SS FF} || $mode ni {func shift}} {
  puts "FAIL corner $corner or mode $mode is unknown"
  exit 1
}
set missing {}
dict for {level dir} $level_dirs {
  foreach file [list $dir/layout/final.v $dir/parasitics/$corner.spef] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
}
foreach file [list $sensor_lib $sdc] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL missing input: [join $missing {, }]"
  exit 1
}

# LIBRARIES
# Each threshold flavour that a netlist places is read.
set netlist_text ""
dict for {level dir} $level_dirs {
  set channel [open $dir/layout/final.v]
  append netlist_text [read $channel]
  close $channel
}
set flavours {}
foreach {suffix flavour} {R RVT L LVT SL SLVT SRAM SRAM} {
  if {[regexp "_ASAP7_75t_${suffix}\\M" $netlist_text]} {
    lappend flavours $flavour
  }
}
unset netlist_text
puts "FLAVOURS $flavours"
foreach flavour $flavours {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz

  # The clock gate's falling clock arc has a condition that OpenSTA applies to the whole arc, so a gate whose SE
  # is held at 1 (mode shift) would pass no rising edge and leave its registers untimed. A copy without the
  # condition is read instead, as sign-off does.
  set channel [open $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  set text [read $channel]
  close $channel
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    puts "FAIL the clock gate's arc condition was not found in the SEQ library of $flavour"
    exit 1
  }
  set channel [file tempfile copy .lib]
  puts $channel $text
  close $channel
  read_liberty $copy
  file delete $copy
}
# The SRAM views exist at the typical corner only, and the SDC derates their instances by 10%.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $sensor_lib

# NETLISTS
read_verilog [dict get $level_dirs veq_bank]/layout/final.v
read_verilog [dict get $level_dirs veq_ring]/layout/final.v
read_verilog [dict get $level_dirs veq_top]/layout/final.v
if {![link_design veq_top]} {
  puts "FAIL the flat netlist does not link"
  exit 1
}

# PARASITICS
# Each partition copy takes its level's SPEF under its own instance path.
set partitions {}
foreach instance [get_cells *] {
  set level [get_property $instance ref_name]
  if {$level in {veq_bank veq_ring}} {
    dict set partitions [get_full_name $instance] $level
  }
}
if {[dict size [dict filter $partitions value veq_bank]] != 4 || [dict size [dict filter $partitions value veq_ring]] != 1} {
  puts "FAIL the top holds [dict size $partitions] partitions ([dict values $partitions]), not four banks and a ring writer"
  exit 1
}
if {[catch {
  read_spef [dict get $level_dirs veq_top]/parasitics/$corner.spef
  dict for {instance level} $partitions {
    read_spef -path $instance [dict get $level_dirs $level]/parasitics/$corner.spef
  }
} message]} {
  puts "FAIL a SPEF was not read: $message"
  exit 1
}

# CONSTRAINTS
# In sta the SDC's mean clock arrival is taken over every register of both levels, SRAMs included, while the
# top's sign-off run counts only the top's own flops. The top's port delays are therefore referred to a slightly
# different clock arrival here.
set ::clock_tree_built 1
read_sdc $sdc

# ANNOTATION
# A loaded net that no SPEF covers would be timed without wires, so it fails the session. Outputs that drive
# nothing (the tree's dummy loads, unused SRAM bits) have no wires to annotate.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
foreach line [split $text \n] {
  # A partially annotated driver is followed by its loads that lack parasitics, indented one step further.
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [regexp {^  \S+$} $line] ||
      [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    puts "FAIL unread line in the parasitic annotation report: $line"
    exit 1
  }
  if {[catch {sta::get_port_pin_error driver $name} pin]} {
    puts "FAIL no pin or port $name, which the parasitic annotation report names"
    exit 1
  }
  set net [$pin net]
  if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr unloaded
  } else {
    if {$unannotated < 10} {
      puts "UNANNOTATED $name"
    }
    incr unannotated
  }
}
puts "ANNOTATION $corner unannotated $unannotated, $unloaded drivers without loads left out"
if {$unannotated > 0} {
  puts "FAIL $unannotated loaded drivers have no parasitics"
  exit 1
}
