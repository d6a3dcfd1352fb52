# Draws a DEF as a PNG for the README. Run in openroad with QT_QPA_PLATFORM=offscreen
# and IMAGE_LEFS, IMAGE_DEF, IMAGE_PNG and IMAGE_WIDTH (pixels) set.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply grid and the fill would hide the cells and wires.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE_PNG)
