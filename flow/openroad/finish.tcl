set_thread_count $::env(THREADS)
read_db $::env(IN_ODB)

# filler and decap cells
filler_placement [split $::env(FILL_CELLS) ,]
check_placement -verbose
global_connect

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
