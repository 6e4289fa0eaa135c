# Writes a database as DEF for the layout picture
# Usage: DEF_ODB=... DEF_OUT=... openroad -exit -no_init write_def.tcl
read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
