# DESIGN
read_db $::env(VIEW_DB)

# ABSTRACT
# Every layer the tile uses is blocked over the whole die, so the top routes
# over the tile on M7 and above only, and reaches the pins on the south edge.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
