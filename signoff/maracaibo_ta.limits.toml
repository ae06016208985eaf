# Maracaibo-TA block top: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.4                  # the top's share of the 2% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Shader issue port: distant issue logic, both directions
[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Texture cache port: adjacent, both directions
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Reset from the SoC's reset controller, timed as a distant input
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.445]

# Every port in scan shift, at half the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of the remaining ports (clock, reset, scan)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Outline of about 2.7:1 over the row of 16 tiles at 58%, 10 um gaps:
# 178,640 um2 at exactly 2.7:1 on the 694.5 um row, and 3% for "about"
[[goal]]
figure = "die_area_um2"
max = 184000.0

# Throughput and latency of the sustained workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

[[goal]]
figure = "bench_first_request_cycles"
max = 24
