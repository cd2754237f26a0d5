# The specification's limits for the hardened tile, mac_tile.
kind = "block"
kit = "asap7"
cells = 52000                      # ceiling: twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0                  # the tile's share of 3% per rail; the top takes 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
