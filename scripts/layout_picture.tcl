# Layout picture of a level

# Read the kit's views, the macros' and blocks' abstracts, then the level's DEF
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# Draw cells, macros and signal wires; the supply nets would hide them
puts "picture: writing $env(PICTURE_OUT)"
save_image -width $env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $env(PICTURE_OUT)
