# Tie the scan enable of the first scan flop low
# The flop then takes its functional input while the chain shifts, so the pattern breaks at it although the
# traced chain is whole.
!done && /^ *sg13g2_sdfrbpq_/ { open = 1 }
open && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'b0)"); open = 0; done = 1 }
{ print }
