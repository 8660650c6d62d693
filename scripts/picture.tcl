# Small layout picture of a database, for the README and the run records
read_db $::env(PICTURE_DB)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
