# Program table partition: the statement of work's targets
kind = "block"
kit = "asap7"
cells = 36000                    # twice the program table's 18,000-cell estimate

[limits]
ir_drop_pct = 0.5                # 3% per rail, shared: 2.5% top, 0.5% partition

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0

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

# Outline frozen with the RTL: 88.830 x 92.000 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 8173.0
