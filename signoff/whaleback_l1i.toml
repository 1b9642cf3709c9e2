# ============================================================================
# whaleback_l1i.toml : top-level sign-off with hardened partitions
# ============================================================================

include = "signoff/whaleback_l1i.limits.toml"
design  = "design.json"

[files]
synth = "build/whaleback_l1i/synth.v"
def   = "build/whaleback_l1i/final.def"
gds   = "build/whaleback_l1i/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/whaleback_l1i_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/whaleback_l1i_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The specification's budgets bind the functional mode. The shift mode keeps
# the same delays, and the scan ports take 4.0 ns there.
[[timing.port]]
name      = ["drain_req_*"]
output_ns = [0.0, 0.578]

[[timing.port]]
name      = ["fetch_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name      = ["drain_ack*"]
modes     = ["shift"]
input_ns  = [0.0, 0.445]

[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------------
[[macro]]
name = "fetch_slice"
lef  = "build/fetch_slice/fetch_slice.lef"
gds  = "build/fetch_slice/final.gds"
lib  = { slow = "build/fetch_slice/fetch_slice_slow.lib", typical = "build/fetch_slice/fetch_slice_typical.lib", fast = "build/fetch_slice/fetch_slice_fast.lib" }

[[macro]]
name = "program_table"
lef  = "build/program_table/program_table.lef"
gds  = "build/program_table/final.gds"
lib  = { slow = "build/program_table/program_table_slow.lib", typical = "build/program_table/program_table_typical.lib", fast = "build/program_table/program_table_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "rst_n is asserted asynchronously into the core reset synchronizer and the six request synchronizers; ring_rst_n into the ring reset synchronizer and the 18 ring-side synchronizers; each is released through its own domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node*.u_ring_side.request", "u_ring_node*.u_core_side.acknowledge", "u_ring_node*.u_core_side.busy",
          "u_slice*.init_done", "u_program_table.init_done", "u_l15.u_pipeline.init_busy"]
reason = "ring-node request and acknowledge toggles, the core side's busy level and each unit's initialization level"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node*.command_*", "u_ring_node*.response_*"]
reason = "command and response words are held from before their toggle until it is acknowledged"

[[crossing]]
scheme = "static"
from   = ["u_slice*.reg_rsp_status[3]"]
reason = "the slice ties the top bit of its register status low, so its timing view has no arc to it and the bit reads as unclocked"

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
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "Every read is one line-aligned burst of two 32-byte beats (arlen 1, arsize 5, INCR), so these request fields never change."
