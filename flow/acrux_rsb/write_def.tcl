read_db $::env(PLACED_DB)
write_def $::env(PLACED_DEF)
