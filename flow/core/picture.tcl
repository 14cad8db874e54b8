# =============================================================================
# picture.tcl   Picture of the placed top from its DEF
# =============================================================================

foreach lef $::env(FC_LEFS) {
  read_lef $lef
}
read_def $::env(FC_DEF)

# The M8 and M9 straps cover the whole block and would hide the cells
save_image -width $::env(FC_IMAGE_WIDTH) \
  -display_option {{Layers/M8} false} \
  -display_option {{Layers/M9} false} \
  $::env(FC_IMAGE)
