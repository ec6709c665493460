# DEF copy of a saved stage
read_db $::env(DESIGN_DB)
write_def $::env(OUT)
