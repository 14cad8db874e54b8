# ==============================================================================
# write_def.tcl
# DEF of a layout database, for a tool that cannot read the database
# ==============================================================================
read_db $::env(GP_ODB)
write_def $::env(GP_DEF)
