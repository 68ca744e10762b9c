set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(IMAGE_DEF)

# the rails and straps hide the cells at this scale, and save_image without a window takes no
# display settings, so the picture's own copy of the layout drops its supply wires
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 1500 $::env(IMAGE_FILE)
