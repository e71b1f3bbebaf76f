read_db $::env(ECO_INPUT_ODB)
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_ODB)
