# DEF of a saved stage

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
