# SUPPLY STRAPS
# Each layer carries a VDD and VSS strap pair in every pitch. The offset is the centre of the first strap from
# the core's lower left, and the second strap follows at the given spacing. All figures in um.
set ::veq_straps {
  M5 {pitch 2.7 offset 0.300 width 0.12 spacing 0.072}
  M6 {pitch 2.7 offset 0.513 width 0.288 spacing 0.096}
}
