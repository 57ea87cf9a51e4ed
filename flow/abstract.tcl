read_db $::env(VIEWS_ODB)

# every layer that the block uses is blocked over the whole die, and the pins keep their
# shapes as placed, with the supply pins on the M9 straps
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
