# Write the DEF of a stage database
read_db $::env(STAGE_INPUT)
write_def $::env(DEF)
