# Stream a routed level to GDS

# Merge the cells' layouts into the level's own; the cells named by GDS_EMPTY have none and stay
# black boxes
read_db $env(GDS_DB)
write_gds \
  -tech $env(GDS_TECH) \
  -cells $env(GDS_CELLS) \
  -allow_empty $env(GDS_EMPTY) \
  $env(GDS_OUT).part
file rename -force $env(GDS_OUT).part $env(GDS_OUT)
