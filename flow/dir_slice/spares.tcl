# Slice spare cells

# Kinds of a group: name, master, count. The gates are the slice's commonest two- and three-input
# functions, and the AO22 with an inverter on its select stands in for the 2:1 mux that the kit lacks.
set spare_mix {
  flop  SDFHx1_ASAP7_75t_R 2
  and2  AND2x2_ASAP7_75t_R 2
  xor2  XOR2x2_ASAP7_75t_R 2
  ao21  AO21x1_ASAP7_75t_R 2
  and3  AND3x1_ASAP7_75t_R 1
  inv   INVx1_ASAP7_75t_R 3
  mux   AO22x1_ASAP7_75t_R 1
  buf   BUFx2_ASAP7_75t_R 2
  bufx4 BUFx4_ASAP7_75t_R 1
  delay HB1xp67_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# Squares of about this size, in um, each with a group at the centre of its logic
set spare_pitch 20.0
set spare_minimum_cells 40

# Where groups stand: the core's rows, outside each macro's keep-out
set spare_regions {core}
set spare_keepouts {fakeram7_128x64 1.08 each}

# Width of a group's rows before the legalizer settles them, in um
set spare_row_width 3.0
