read_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)
