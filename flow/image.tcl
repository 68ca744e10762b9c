source flow/image_layout.tcl

# the rails and straps hide the cells at this scale, and save_image without a window takes no
# display settings, so the picture's own copy of the layout drops its supply wires
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 1500 $::env(IMAGE_FILE)
