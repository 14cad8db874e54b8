# =============================================================================
# save_image.tcl   Picture of a tile DEF
# =============================================================================

set platform $::env(TILE_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(TILE_DEF)
save_image -width $::env(TILE_IMAGE_WIDTH) $::env(TILE_IMAGE)
