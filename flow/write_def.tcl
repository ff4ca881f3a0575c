# A stage's database as DEF
read_db $::env(PEA_ODB)
write_def $::env(PEA_DEF)
