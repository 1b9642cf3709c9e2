# ============================================================================
# fetch_slice.toml : fetch slice partition sign-off
# ============================================================================

include = "signoff/fetch_slice.limits.toml"
design  = "designs/fetch_slice.json"

[files]
synth = "build/fetch_slice/synth.v"
def   = "build/fetch_slice/final.def"
gds   = "build/fetch_slice/final.gds"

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
# Port budgets, derived from the top floorplan, alike in both modes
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

# The rest of the design's memories, which the top's bench instantiates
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
# Faults
# ----------------------------------------------------------------------------
# With the miss queue granting entry 7 together with a lower entry, the ring
# run must fail, on a fetch answered with the error of another entry.
[[fault]]
patch = "tests/cases/replay_grant_stuck.patch"
fails = "bench:run/test=ring"

# Without the stale-fill block, the erratum case must fail.
[[fault]]
patch = "tests/cases/stale_fill_without_block.patch"
fails = "bench:run/test=erratum"

# With the last free miss-queue entry offered by the parity of the cycle, the
# errors run must fail on a fetch that waits past its bound in the bank load.
[[fault]]
patch = "tests/cases/credit_turn_every_cycle.patch"
fails = "bench:run/test=errors"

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
