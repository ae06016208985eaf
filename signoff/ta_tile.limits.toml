# Maracaibo-TA lane tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000                      # twice the planned 28,000-cell tile

[limits]
ir_drop_pct = 0.8                  # the tile's share of the 2% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889                 # 1.125 GHz, the GDDR6 pin rate of 18 Gb/s divided by 16
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]
