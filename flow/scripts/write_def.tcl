# Stage database to DEF

read_db $::env(RESULTS_DIR)/$::env(LAYOUT_ODB).odb
write_def $::env(LAYOUT_DEF_OUT)
puts "write_def: $::env(LAYOUT_ODB) written to $::env(LAYOUT_DEF_OUT)"
