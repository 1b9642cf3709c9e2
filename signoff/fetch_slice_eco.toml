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
# The ECO starts from the routed frozen slice. The exceptions are its new
# register, a sink of the clock tree, and the gates that it sweeps.
[frozen]
start  = "build/fetch_slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
          "u_sequencer.install_armed*", "rebuffer1283", "rebuffer1284", "rebuffer1810",
          "rebuffer3692", "rebuffer3693", "rebuffer3694", "rebuffer3695", "rebuffer3696",
          "rebuffer3697", "rebuffer3698", "rebuffer3699", "rebuffer3700", "rebuffer3701",
          "remap3610", "remap3611", "remap3612", "remap3613", "remap3614", "remap3620",
          "remap3621", "remap3622", "remap3623", "remap3624", "remap3625", "remap3626",
          "remap3627", "remap3628", "remap3629", "_17119_", "_17120_", "_17121_", "_17122_",
          "_17123_", "_17124_", "_17125_", "_17126_", "_17127_", "_17128_", "_17129_", "_17130_",
          "_17131_", "_17132_", "_17133_", "_17134_", "_17135_", "_17136_", "_17137_", "_17138_",
          "_17139_", "_17168_", "_17169_", "_17170_", "_17171_", "_17172_", "_17173_", "_17174_",
          "_17175_", "_17176_", "_17177_", "_17178_", "_17186_", "_17187_", "_17189_", "_17192_",
          "_17193_", "_17195_", "_17235_"
]
reason = "The stale-fill block adds the install_armed register, which the clock tree gains as a sink. The tag row's valid and handle bits are copied from the patched synthesis, and the gates and buffers that drove them alone in the frozen slice are removed."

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
