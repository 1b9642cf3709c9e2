# Whaleback-L1I top level: the statement of work's targets
kind = "block"
kit = "asap7"
cells = 28000                    # twice the top's own 14,000-cell estimate

[limits]
ir_drop_pct = 2.5                # 3% per rail, shared: 2.5% top, 0.5% partition

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 7.0
macro_mw.fakeram_256x64 = 2.0

# Clocks: SS 0.63 V 100 C with OCV, hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                  # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Port budgets in the functional mode
[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = ["drain_ack*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: two fetches per cycle on different banks
[[goal]]
figure = "bench_slice_fetch_gbps"
min = 36.0

# Outline frozen with the RTL: 612.360 x 306.180 um, 2:1
[[goal]]
figure = "die_area_um2"
max = 187500.0
