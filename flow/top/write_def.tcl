# ------------------------------------------------------------------
# write_def.tcl    DEF of a top database for the pin check
# ------------------------------------------------------------------

read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
