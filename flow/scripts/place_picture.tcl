read_db $::env(PLACED_DB)
save_image -width 800 $::env(PICTURE)
