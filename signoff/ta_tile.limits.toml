# Maracaibo-TA lane tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000                      # twice the planned 28,000-cell tile

[limits]
ir_drop_pct = 0.6                  # the tile's share of the 2% static drop per rail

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

# Outline at 58% utilization and about 7:1: 7,677 um2 for the frozen RTL, and 1%
[[goal]]
figure = "die_area_um2"
max = 7750.0
