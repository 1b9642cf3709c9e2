# ============================================================================
# program_table.toml : program table partition sign-off
# ============================================================================

include = "signoff/program_table.limits.toml"
design  = "designs/program_table.json"

[files]
synth = "build/program_table/synth.v"
def   = "build/program_table/final.def"
gds   = "build/program_table/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/program_table_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/program_table_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top floorplan, alike in both modes
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["axi_*"]
input_ns  = [0.0, 0.510]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["pt_*"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["retire_*", "l15_walk_*"]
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
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The rest of the design's memories, which the top's bench instantiates
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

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
names  = ["axi_rresp[0]"]
reason = "OKAY and EXOKAY are read alike; bit 1 alone marks SLVERR and DECERR, which make the line an error fill."
