# SECTOR VIEWS
read_lef $::env(SECTOR_LEF)
read_liberty -corner slow $::env(SECTOR_LIB)
read_liberty -corner fast $::env(SECTOR_LIB_FAST)
