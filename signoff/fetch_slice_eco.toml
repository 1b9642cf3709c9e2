# ============================================================================
# fetch_slice_eco.toml : fetch slice sign-off after the stale-fill ECO
# ============================================================================

include = "signoff/fetch_slice.limits.toml"
design  = "build/eco/src/designs/fetch_slice.json"

[files]
synth = "build/eco/fetch_slice/synth.v"
def   = "build/eco/fetch_slice/final.def"
gds   = "build/eco/fetch_slice/final.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The ECO starts from the routed base slice and changes only connections
# and wires: every cell, fill included, and the clock tree stay as they are.
[frozen]
start  = "build/fetch_slice/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "The stale-fill block is laid onto the base's spare cells in metal alone. Its register is a spare register that the clock tree already clocks."

# Cells added, removed and resized, in percent of the synthesized cells,
# which is how the plan counts the slice's instances
[[goal]]
figure = "eco_changed_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized) / synth_cells"
max    = 2.0

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Without the block, the erratum's case must fail on the patched bench.
[[fault]]
patch = "tests/cases/eco_without_block.patch"
build = "make eco-source"
fails = "bench:run/test=erratum"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fetch_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fetch_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, as for the frozen slice
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["fetch_*", "drain_req_*"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name      = ["drain_ack"]
input_ns  = [0.0, 0.520]

[[timing.port]]
name      = ["miss_*", "fill_*"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["retire_*"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["reg_*", "init_done", "rst_n"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_req_wdata"]
reason = "The slice's registers are read-only, so a write is answered DENIED without its data."

[[allow]]
what   = "constant_output"
names  = ["reg_rsp_status[3]"]
reason = "The slice answers only the status codes 0 to 4, so bit 3 of the code is always 0."
