# VDD_SNS loses its M8 straps, so the stack from the bump stops at M9.
foreach swire [[[ord::get_db_block] findNet VDD_SNS] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
      odb::dbSBox_destroy $sbox
    }
  }
}
