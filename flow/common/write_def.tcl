# Database to DEF

read_db $::env(LMR_ODB)
write_def $::env(LMR_DEF)
puts "write def: $::env(LMR_DEF)"
