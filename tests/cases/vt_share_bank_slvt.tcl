# Swaps every standard cell of the bank database CASE_DB for its SLVT twin and writes it to CASE_OUT, which
# puts the four banks' half of the design's cells in SLVT. vt_share.tcl must fail on it.
read_db $::env(CASE_DB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set database [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    set master [$database findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "CASE swapped $swapped cells to SLVT"
write_db $::env(CASE_OUT)
