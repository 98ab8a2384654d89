# Placed database as DEF, for sign-off's early run and the placed-design check
read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
