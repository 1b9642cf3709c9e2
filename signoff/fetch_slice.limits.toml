# Fetch slice partition: the statement of work's targets
kind = "block"
kit = "asap7"
cells = 40000                    # twice the slice's 20,000-cell estimate

[limits]
ir_drop_pct = 0.5                # 3% per rail, shared: 2.5% top, 0.5% partition

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Outline frozen with the RTL: 254.556 x 92.000 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 23420.0
