# Placed DEF

read_db $::env(DEF_IN)
write_def $::env(DEF_OUT)
puts "Wrote $::env(DEF_OUT)"
