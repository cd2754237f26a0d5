# TILE ABSTRACT
# Every layer that the tile uses is blocked over its whole outline, apart from
# the pins, so the top routes over the tile on M7 only.
read_db $::env(TILE_DB)
write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)
