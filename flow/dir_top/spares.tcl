# Top spare cells

# Kinds of a group: name, master, count. The gates are the top's commonest two- and three-input
# functions, and the AO22 with an inverter on its select stands in for the 2:1 mux that the kit lacks.
set spare_mix {
  flop  SDFHx1_ASAP7_75t_R 2
  and2  AND2x2_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R 1
  ao21  AO21x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 1
  inv   INVx1_ASAP7_75t_R 2
  mux   AO22x1_ASAP7_75t_R 1
  buf   BUFx2_ASAP7_75t_R 1
  bufx4 BUFx4_ASAP7_75t_R 1
  delay HB1xp67_ASAP7_75t_R 1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# Squares of about this size, in um, each with a group at the centre of its logic
set spare_pitch 28.0
set spare_minimum_cells 40

# Where groups stand: the north band, the south strip and the west block around the slice row,
# which with its keep-out covers the slice channels, and outside the head buffers' keep-outs
set spare_regions {north south west}
# The row keeps the tap cells' keep-outs: the slice halo beside it and the buffer halo above and below
set spare_keepouts {dir_slice {3.24 1.08} row fakeregfile_128x64 1.08 each}

# Width of a group's rows before the legalizer settles them, in um
set spare_row_width 3.0
