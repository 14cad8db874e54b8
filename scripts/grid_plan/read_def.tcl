# ==============================================================================
# read_def.tcl
# Database of a DEF with the kit's and the tile's LEF, for the grid study
# ==============================================================================
foreach lef [split $::env(GP_LEFS) :] {
  read_lef $lef
}
read_def $::env(GP_DEF)
write_db $::env(GP_ODB)
