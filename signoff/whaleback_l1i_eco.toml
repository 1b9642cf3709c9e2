# ============================================================================
# whaleback_l1i_eco.toml : top-level sign-off with the ECO slices
# ============================================================================

include = "signoff/whaleback_l1i.limits.toml"
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/whaleback_l1i/synth.v"
def   = "build/eco/whaleback_l1i/final.def"
gds   = "build/eco/whaleback_l1i/final.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The ECO changes only the slice's metal and leaves its abstract as it was,
# so the top of the ECO design is base 1.1's final top, copied unchanged by
# the ECO's make rule. It has no [frozen] table: sign-off refuses a start
# that is the final layout itself.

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
# Supply feed
# ----------------------------------------------------------------------------
# The top is fed on M9 from a bump grid of 50 um pitch for each rail, each
# bump the strap points under its 16 um pad, instead of the whole straps.
[power]
# ---- bump feed points, written by flow/bumps.py; do not edit by hand ----
# VDD: 78 bumps, 702 points
sources.VDD = [
  ["M9", 8.680, 17.000],
  ["M9", 8.680, 19.000],
  ["M9", 8.680, 21.000],
  ["M9", 8.680, 23.000],
  ["M9", 8.680, 25.000],
  ["M9", 8.680, 27.000],
  ["M9", 8.680, 29.000],
  ["M9", 8.680, 31.000],
  ["M9", 8.680, 33.000],
  ["M9", 8.680, 67.000],
  ["M9", 8.680, 69.000],
  ["M9", 8.680, 71.000],
  ["M9", 8.680, 73.000],
  ["M9", 8.680, 75.000],
  ["M9", 8.680, 77.000],
  ["M9", 8.680, 79.000],
  ["M9", 8.680, 81.000],
  ["M9", 8.680, 83.000],
  ["M9", 8.680, 117.000],
  ["M9", 8.680, 119.000],
  ["M9", 8.680, 121.000],
  ["M9", 8.680, 123.000],
  ["M9", 8.680, 125.000],
  ["M9", 8.680, 127.000],
  ["M9", 8.680, 129.000],
  ["M9", 8.680, 131.000],
  ["M9", 8.680, 133.000],
  ["M9", 8.680, 167.000],
  ["M9", 8.680, 169.000],
  ["M9", 8.680, 171.000],
  ["M9", 8.680, 173.000],
  ["M9", 8.680, 175.000],
  ["M9", 8.680, 177.000],
  ["M9", 8.680, 179.000],
  ["M9", 8.680, 181.000],
  ["M9", 8.680, 183.000],
  ["M9", 8.680, 217.000],
  ["M9", 8.680, 219.000],
  ["M9", 8.680, 221.000],
  ["M9", 8.680, 223.000],
  ["M9", 8.680, 225.000],
  ["M9", 8.680, 227.000],
  ["M9", 8.680, 229.000],
  ["M9", 8.680, 231.000],
  ["M9", 8.680, 233.000],
  ["M9", 8.680, 267.000],
  ["M9", 8.680, 269.000],
  ["M9", 8.680, 271.000],
  ["M9", 8.680, 273.000],
  ["M9", 8.680, 275.000],
  ["M9", 8.680, 277.000],
  ["M9", 8.680, 279.000],
  ["M9", 8.680, 281.000],
  ["M9", 8.680, 283.000],
  ["M9", 58.680, 17.000],
  ["M9", 58.680, 19.000],
  ["M9", 58.680, 21.000],
  ["M9", 58.680, 23.000],
  ["M9", 58.680, 25.000],
  ["M9", 58.680, 27.000],
  ["M9", 58.680, 29.000],
  ["M9", 58.680, 31.000],
  ["M9", 58.680, 33.000],
  ["M9", 58.680, 67.000],
  ["M9", 58.680, 69.000],
  ["M9", 58.680, 71.000],
  ["M9", 58.680, 73.000],
  ["M9", 58.680, 75.000],
  ["M9", 58.680, 77.000],
  ["M9", 58.680, 79.000],
  ["M9", 58.680, 81.000],
  ["M9", 58.680, 83.000],
  ["M9", 58.680, 117.000],
  ["M9", 58.680, 119.000],
  ["M9", 58.680, 121.000],
  ["M9", 58.680, 123.000],
  ["M9", 58.680, 125.000],
  ["M9", 58.680, 127.000],
  ["M9", 58.680, 129.000],
  ["M9", 58.680, 131.000],
  ["M9", 58.680, 133.000],
  ["M9", 58.680, 167.000],
  ["M9", 58.680, 169.000],
  ["M9", 58.680, 171.000],
  ["M9", 58.680, 173.000],
  ["M9", 58.680, 175.000],
  ["M9", 58.680, 177.000],
  ["M9", 58.680, 179.000],
  ["M9", 58.680, 181.000],
  ["M9", 58.680, 183.000],
  ["M9", 58.680, 217.000],
  ["M9", 58.680, 219.000],
  ["M9", 58.680, 221.000],
  ["M9", 58.680, 223.000],
  ["M9", 58.680, 225.000],
  ["M9", 58.680, 227.000],
  ["M9", 58.680, 229.000],
  ["M9", 58.680, 231.000],
  ["M9", 58.680, 233.000],
  ["M9", 58.680, 267.000],
  ["M9", 58.680, 269.000],
  ["M9", 58.680, 271.000],
  ["M9", 58.680, 273.000],
  ["M9", 58.680, 275.000],
  ["M9", 58.680, 277.000],
  ["M9", 58.680, 279.000],
  ["M9", 58.680, 281.000],
  ["M9", 58.680, 283.000],
  ["M9", 108.680, 17.000],
  ["M9", 108.680, 19.000],
  ["M9", 108.680, 21.000],
  ["M9", 108.680, 23.000],
  ["M9", 108.680, 25.000],
  ["M9", 108.680, 27.000],
  ["M9", 108.680, 29.000],
  ["M9", 108.680, 31.000],
  ["M9", 108.680, 33.000],
  ["M9", 108.680, 67.000],
  ["M9", 108.680, 69.000],
  ["M9", 108.680, 71.000],
  ["M9", 108.680, 73.000],
  ["M9", 108.680, 75.000],
  ["M9", 108.680, 77.000],
  ["M9", 108.680, 79.000],
  ["M9", 108.680, 81.000],
  ["M9", 108.680, 83.000],
  ["M9", 108.680, 117.000],
  ["M9", 108.680, 119.000],
  ["M9", 108.680, 121.000],
  ["M9", 108.680, 123.000],
  ["M9", 108.680, 125.000],
  ["M9", 108.680, 127.000],
  ["M9", 108.680, 129.000],
  ["M9", 108.680, 131.000],
  ["M9", 108.680, 133.000],
  ["M9", 108.680, 167.000],
  ["M9", 108.680, 169.000],
  ["M9", 108.680, 171.000],
  ["M9", 108.680, 173.000],
  ["M9", 108.680, 175.000],
  ["M9", 108.680, 177.000],
  ["M9", 108.680, 179.000],
  ["M9", 108.680, 181.000],
  ["M9", 108.680, 183.000],
  ["M9", 108.680, 217.000],
  ["M9", 108.680, 219.000],
  ["M9", 108.680, 221.000],
  ["M9", 108.680, 223.000],
  ["M9", 108.680, 225.000],
  ["M9", 108.680, 227.000],
  ["M9", 108.680, 229.000],
  ["M9", 108.680, 231.000],
  ["M9", 108.680, 233.000],
  ["M9", 108.680, 267.000],
  ["M9", 108.680, 269.000],
  ["M9", 108.680, 271.000],
  ["M9", 108.680, 273.000],
  ["M9", 108.680, 275.000],
  ["M9", 108.680, 277.000],
  ["M9", 108.680, 279.000],
  ["M9", 108.680, 281.000],
  ["M9", 108.680, 283.000],
  ["M9", 158.680, 17.000],
  ["M9", 158.680, 19.000],
  ["M9", 158.680, 21.000],
  ["M9", 158.680, 23.000],
  ["M9", 158.680, 25.000],
  ["M9", 158.680, 27.000],
  ["M9", 158.680, 29.000],
  ["M9", 158.680, 31.000],
  ["M9", 158.680, 33.000],
  ["M9", 158.680, 67.000],
  ["M9", 158.680, 69.000],
  ["M9", 158.680, 71.000],
  ["M9", 158.680, 73.000],
  ["M9", 158.680, 75.000],
  ["M9", 158.680, 77.000],
  ["M9", 158.680, 79.000],
  ["M9", 158.680, 81.000],
  ["M9", 158.680, 83.000],
  ["M9", 158.680, 117.000],
  ["M9", 158.680, 119.000],
  ["M9", 158.680, 121.000],
  ["M9", 158.680, 123.000],
  ["M9", 158.680, 125.000],
  ["M9", 158.680, 127.000],
  ["M9", 158.680, 129.000],
  ["M9", 158.680, 131.000],
  ["M9", 158.680, 133.000],
  ["M9", 158.680, 167.000],
  ["M9", 158.680, 169.000],
  ["M9", 158.680, 171.000],
  ["M9", 158.680, 173.000],
  ["M9", 158.680, 175.000],
  ["M9", 158.680, 177.000],
  ["M9", 158.680, 179.000],
  ["M9", 158.680, 181.000],
  ["M9", 158.680, 183.000],
  ["M9", 158.680, 217.000],
  ["M9", 158.680, 219.000],
  ["M9", 158.680, 221.000],
  ["M9", 158.680, 223.000],
  ["M9", 158.680, 225.000],
  ["M9", 158.680, 227.000],
  ["M9", 158.680, 229.000],
  ["M9", 158.680, 231.000],
  ["M9", 158.680, 233.000],
  ["M9", 158.680, 267.000],
  ["M9", 158.680, 269.000],
  ["M9", 158.680, 271.000],
  ["M9", 158.680, 273.000],
  ["M9", 158.680, 275.000],
  ["M9", 158.680, 277.000],
  ["M9", 158.680, 279.000],
  ["M9", 158.680, 281.000],
  ["M9", 158.680, 283.000],
  ["M9", 208.680, 17.000],
  ["M9", 208.680, 19.000],
  ["M9", 208.680, 21.000],
  ["M9", 208.680, 23.000],
  ["M9", 208.680, 25.000],
  ["M9", 208.680, 27.000],
  ["M9", 208.680, 29.000],
  ["M9", 208.680, 31.000],
  ["M9", 208.680, 33.000],
  ["M9", 208.680, 67.000],
  ["M9", 208.680, 69.000],
  ["M9", 208.680, 71.000],
  ["M9", 208.680, 73.000],
  ["M9", 208.680, 75.000],
  ["M9", 208.680, 77.000],
  ["M9", 208.680, 79.000],
  ["M9", 208.680, 81.000],
  ["M9", 208.680, 83.000],
  ["M9", 208.680, 117.000],
  ["M9", 208.680, 119.000],
  ["M9", 208.680, 121.000],
  ["M9", 208.680, 123.000],
  ["M9", 208.680, 125.000],
  ["M9", 208.680, 127.000],
  ["M9", 208.680, 129.000],
  ["M9", 208.680, 131.000],
  ["M9", 208.680, 133.000],
  ["M9", 208.680, 167.000],
  ["M9", 208.680, 169.000],
  ["M9", 208.680, 171.000],
  ["M9", 208.680, 173.000],
  ["M9", 208.680, 175.000],
  ["M9", 208.680, 177.000],
  ["M9", 208.680, 179.000],
  ["M9", 208.680, 181.000],
  ["M9", 208.680, 183.000],
  ["M9", 208.680, 217.000],
  ["M9", 208.680, 219.000],
  ["M9", 208.680, 221.000],
  ["M9", 208.680, 223.000],
  ["M9", 208.680, 225.000],
  ["M9", 208.680, 227.000],
  ["M9", 208.680, 229.000],
  ["M9", 208.680, 231.000],
  ["M9", 208.680, 233.000],
  ["M9", 208.680, 267.000],
  ["M9", 208.680, 269.000],
  ["M9", 208.680, 271.000],
  ["M9", 208.680, 273.000],
  ["M9", 208.680, 275.000],
  ["M9", 208.680, 277.000],
  ["M9", 208.680, 279.000],
  ["M9", 208.680, 281.000],
  ["M9", 208.680, 283.000],
  ["M9", 258.680, 17.000],
  ["M9", 258.680, 19.000],
  ["M9", 258.680, 21.000],
  ["M9", 258.680, 23.000],
  ["M9", 258.680, 25.000],
  ["M9", 258.680, 27.000],
  ["M9", 258.680, 29.000],
  ["M9", 258.680, 31.000],
  ["M9", 258.680, 33.000],
  ["M9", 258.680, 67.000],
  ["M9", 258.680, 69.000],
  ["M9", 258.680, 71.000],
  ["M9", 258.680, 73.000],
  ["M9", 258.680, 75.000],
  ["M9", 258.680, 77.000],
  ["M9", 258.680, 79.000],
  ["M9", 258.680, 81.000],
  ["M9", 258.680, 83.000],
  ["M9", 258.680, 117.000],
  ["M9", 258.680, 119.000],
  ["M9", 258.680, 121.000],
  ["M9", 258.680, 123.000],
  ["M9", 258.680, 125.000],
  ["M9", 258.680, 127.000],
  ["M9", 258.680, 129.000],
  ["M9", 258.680, 131.000],
  ["M9", 258.680, 133.000],
  ["M9", 258.680, 167.000],
  ["M9", 258.680, 169.000],
  ["M9", 258.680, 171.000],
  ["M9", 258.680, 173.000],
  ["M9", 258.680, 175.000],
  ["M9", 258.680, 177.000],
  ["M9", 258.680, 179.000],
  ["M9", 258.680, 181.000],
  ["M9", 258.680, 183.000],
  ["M9", 258.680, 217.000],
  ["M9", 258.680, 219.000],
  ["M9", 258.680, 221.000],
  ["M9", 258.680, 223.000],
  ["M9", 258.680, 225.000],
  ["M9", 258.680, 227.000],
  ["M9", 258.680, 229.000],
  ["M9", 258.680, 231.000],
  ["M9", 258.680, 233.000],
  ["M9", 258.680, 267.000],
  ["M9", 258.680, 269.000],
  ["M9", 258.680, 271.000],
  ["M9", 258.680, 273.000],
  ["M9", 258.680, 275.000],
  ["M9", 258.680, 277.000],
  ["M9", 258.680, 279.000],
  ["M9", 258.680, 281.000],
  ["M9", 258.680, 283.000],
  ["M9", 308.680, 17.000],
  ["M9", 308.680, 19.000],
  ["M9", 308.680, 21.000],
  ["M9", 308.680, 23.000],
  ["M9", 308.680, 25.000],
  ["M9", 308.680, 27.000],
  ["M9", 308.680, 29.000],
  ["M9", 308.680, 31.000],
  ["M9", 308.680, 33.000],
  ["M9", 308.680, 67.000],
  ["M9", 308.680, 69.000],
  ["M9", 308.680, 71.000],
  ["M9", 308.680, 73.000],
  ["M9", 308.680, 75.000],
  ["M9", 308.680, 77.000],
  ["M9", 308.680, 79.000],
  ["M9", 308.680, 81.000],
  ["M9", 308.680, 83.000],
  ["M9", 308.680, 117.000],
  ["M9", 308.680, 119.000],
  ["M9", 308.680, 121.000],
  ["M9", 308.680, 123.000],
  ["M9", 308.680, 125.000],
  ["M9", 308.680, 127.000],
  ["M9", 308.680, 129.000],
  ["M9", 308.680, 131.000],
  ["M9", 308.680, 133.000],
  ["M9", 308.680, 167.000],
  ["M9", 308.680, 169.000],
  ["M9", 308.680, 171.000],
  ["M9", 308.680, 173.000],
  ["M9", 308.680, 175.000],
  ["M9", 308.680, 177.000],
  ["M9", 308.680, 179.000],
  ["M9", 308.680, 181.000],
  ["M9", 308.680, 183.000],
  ["M9", 308.680, 217.000],
  ["M9", 308.680, 219.000],
  ["M9", 308.680, 221.000],
  ["M9", 308.680, 223.000],
  ["M9", 308.680, 225.000],
  ["M9", 308.680, 227.000],
  ["M9", 308.680, 229.000],
  ["M9", 308.680, 231.000],
  ["M9", 308.680, 233.000],
  ["M9", 308.680, 267.000],
  ["M9", 308.680, 269.000],
  ["M9", 308.680, 271.000],
  ["M9", 308.680, 273.000],
  ["M9", 308.680, 275.000],
  ["M9", 308.680, 277.000],
  ["M9", 308.680, 279.000],
  ["M9", 308.680, 281.000],
  ["M9", 308.680, 283.000],
  ["M9", 358.680, 17.000],
  ["M9", 358.680, 19.000],
  ["M9", 358.680, 21.000],
  ["M9", 358.680, 23.000],
  ["M9", 358.680, 25.000],
  ["M9", 358.680, 27.000],
  ["M9", 358.680, 29.000],
  ["M9", 358.680, 31.000],
  ["M9", 358.680, 33.000],
  ["M9", 358.680, 67.000],
  ["M9", 358.680, 69.000],
  ["M9", 358.680, 71.000],
  ["M9", 358.680, 73.000],
  ["M9", 358.680, 75.000],
  ["M9", 358.680, 77.000],
  ["M9", 358.680, 79.000],
  ["M9", 358.680, 81.000],
  ["M9", 358.680, 83.000],
  ["M9", 358.680, 117.000],
  ["M9", 358.680, 119.000],
  ["M9", 358.680, 121.000],
  ["M9", 358.680, 123.000],
  ["M9", 358.680, 125.000],
  ["M9", 358.680, 127.000],
  ["M9", 358.680, 129.000],
  ["M9", 358.680, 131.000],
  ["M9", 358.680, 133.000],
  ["M9", 358.680, 167.000],
  ["M9", 358.680, 169.000],
  ["M9", 358.680, 171.000],
  ["M9", 358.680, 173.000],
  ["M9", 358.680, 175.000],
  ["M9", 358.680, 177.000],
  ["M9", 358.680, 179.000],
  ["M9", 358.680, 181.000],
  ["M9", 358.680, 183.000],
  ["M9", 358.680, 217.000],
  ["M9", 358.680, 219.000],
  ["M9", 358.680, 221.000],
  ["M9", 358.680, 223.000],
  ["M9", 358.680, 225.000],
  ["M9", 358.680, 227.000],
  ["M9", 358.680, 229.000],
  ["M9", 358.680, 231.000],
  ["M9", 358.680, 233.000],
  ["M9", 358.680, 267.000],
  ["M9", 358.680, 269.000],
  ["M9", 358.680, 271.000],
  ["M9", 358.680, 273.000],
  ["M9", 358.680, 275.000],
  ["M9", 358.680, 277.000],
  ["M9", 358.680, 279.000],
  ["M9", 358.680, 281.000],
  ["M9", 358.680, 283.000],
  ["M9", 408.680, 17.000],
  ["M9", 408.680, 19.000],
  ["M9", 408.680, 21.000],
  ["M9", 408.680, 23.000],
  ["M9", 408.680, 25.000],
  ["M9", 408.680, 27.000],
  ["M9", 408.680, 29.000],
  ["M9", 408.680, 31.000],
  ["M9", 408.680, 33.000],
  ["M9", 408.680, 67.000],
  ["M9", 408.680, 69.000],
  ["M9", 408.680, 71.000],
  ["M9", 408.680, 73.000],
  ["M9", 408.680, 75.000],
  ["M9", 408.680, 77.000],
  ["M9", 408.680, 79.000],
  ["M9", 408.680, 81.000],
  ["M9", 408.680, 83.000],
  ["M9", 408.680, 117.000],
  ["M9", 408.680, 119.000],
  ["M9", 408.680, 121.000],
  ["M9", 408.680, 123.000],
  ["M9", 408.680, 125.000],
  ["M9", 408.680, 127.000],
  ["M9", 408.680, 129.000],
  ["M9", 408.680, 131.000],
  ["M9", 408.680, 133.000],
  ["M9", 408.680, 167.000],
  ["M9", 408.680, 169.000],
  ["M9", 408.680, 171.000],
  ["M9", 408.680, 173.000],
  ["M9", 408.680, 175.000],
  ["M9", 408.680, 177.000],
  ["M9", 408.680, 179.000],
  ["M9", 408.680, 181.000],
  ["M9", 408.680, 183.000],
  ["M9", 408.680, 217.000],
  ["M9", 408.680, 219.000],
  ["M9", 408.680, 221.000],
  ["M9", 408.680, 223.000],
  ["M9", 408.680, 225.000],
  ["M9", 408.680, 227.000],
  ["M9", 408.680, 229.000],
  ["M9", 408.680, 231.000],
  ["M9", 408.680, 233.000],
  ["M9", 408.680, 267.000],
  ["M9", 408.680, 269.000],
  ["M9", 408.680, 271.000],
  ["M9", 408.680, 273.000],
  ["M9", 408.680, 275.000],
  ["M9", 408.680, 277.000],
  ["M9", 408.680, 279.000],
  ["M9", 408.680, 281.000],
  ["M9", 408.680, 283.000],
  ["M9", 458.680, 17.000],
  ["M9", 458.680, 19.000],
  ["M9", 458.680, 21.000],
  ["M9", 458.680, 23.000],
  ["M9", 458.680, 25.000],
  ["M9", 458.680, 27.000],
  ["M9", 458.680, 29.000],
  ["M9", 458.680, 31.000],
  ["M9", 458.680, 33.000],
  ["M9", 458.680, 67.000],
  ["M9", 458.680, 69.000],
  ["M9", 458.680, 71.000],
  ["M9", 458.680, 73.000],
  ["M9", 458.680, 75.000],
  ["M9", 458.680, 77.000],
  ["M9", 458.680, 79.000],
  ["M9", 458.680, 81.000],
  ["M9", 458.680, 83.000],
  ["M9", 458.680, 117.000],
  ["M9", 458.680, 119.000],
  ["M9", 458.680, 121.000],
  ["M9", 458.680, 123.000],
  ["M9", 458.680, 125.000],
  ["M9", 458.680, 127.000],
  ["M9", 458.680, 129.000],
  ["M9", 458.680, 131.000],
  ["M9", 458.680, 133.000],
  ["M9", 458.680, 167.000],
  ["M9", 458.680, 169.000],
  ["M9", 458.680, 171.000],
  ["M9", 458.680, 173.000],
  ["M9", 458.680, 175.000],
  ["M9", 458.680, 177.000],
  ["M9", 458.680, 179.000],
  ["M9", 458.680, 181.000],
  ["M9", 458.680, 183.000],
  ["M9", 458.680, 217.000],
  ["M9", 458.680, 219.000],
  ["M9", 458.680, 221.000],
  ["M9", 458.680, 223.000],
  ["M9", 458.680, 225.000],
  ["M9", 458.680, 227.000],
  ["M9", 458.680, 229.000],
  ["M9", 458.680, 231.000],
  ["M9", 458.680, 233.000],
  ["M9", 458.680, 267.000],
  ["M9", 458.680, 269.000],
  ["M9", 458.680, 271.000],
  ["M9", 458.680, 273.000],
  ["M9", 458.680, 275.000],
  ["M9", 458.680, 277.000],
  ["M9", 458.680, 279.000],
  ["M9", 458.680, 281.000],
  ["M9", 458.680, 283.000],
  ["M9", 508.680, 17.000],
  ["M9", 508.680, 19.000],
  ["M9", 508.680, 21.000],
  ["M9", 508.680, 23.000],
  ["M9", 508.680, 25.000],
  ["M9", 508.680, 27.000],
  ["M9", 508.680, 29.000],
  ["M9", 508.680, 31.000],
  ["M9", 508.680, 33.000],
  ["M9", 508.680, 67.000],
  ["M9", 508.680, 69.000],
  ["M9", 508.680, 71.000],
  ["M9", 508.680, 73.000],
  ["M9", 508.680, 75.000],
  ["M9", 508.680, 77.000],
  ["M9", 508.680, 79.000],
  ["M9", 508.680, 81.000],
  ["M9", 508.680, 83.000],
  ["M9", 508.680, 117.000],
  ["M9", 508.680, 119.000],
  ["M9", 508.680, 121.000],
  ["M9", 508.680, 123.000],
  ["M9", 508.680, 125.000],
  ["M9", 508.680, 127.000],
  ["M9", 508.680, 129.000],
  ["M9", 508.680, 131.000],
  ["M9", 508.680, 133.000],
  ["M9", 508.680, 167.000],
  ["M9", 508.680, 169.000],
  ["M9", 508.680, 171.000],
  ["M9", 508.680, 173.000],
  ["M9", 508.680, 175.000],
  ["M9", 508.680, 177.000],
  ["M9", 508.680, 179.000],
  ["M9", 508.680, 181.000],
  ["M9", 508.680, 183.000],
  ["M9", 508.680, 217.000],
  ["M9", 508.680, 219.000],
  ["M9", 508.680, 221.000],
  ["M9", 508.680, 223.000],
  ["M9", 508.680, 225.000],
  ["M9", 508.680, 227.000],
  ["M9", 508.680, 229.000],
  ["M9", 508.680, 231.000],
  ["M9", 508.680, 233.000],
  ["M9", 508.680, 267.000],
  ["M9", 508.680, 269.000],
  ["M9", 508.680, 271.000],
  ["M9", 508.680, 273.000],
  ["M9", 508.680, 275.000],
  ["M9", 508.680, 277.000],
  ["M9", 508.680, 279.000],
  ["M9", 508.680, 281.000],
  ["M9", 508.680, 283.000],
  ["M9", 558.680, 17.000],
  ["M9", 558.680, 19.000],
  ["M9", 558.680, 21.000],
  ["M9", 558.680, 23.000],
  ["M9", 558.680, 25.000],
  ["M9", 558.680, 27.000],
  ["M9", 558.680, 29.000],
  ["M9", 558.680, 31.000],
  ["M9", 558.680, 33.000],
  ["M9", 558.680, 67.000],
  ["M9", 558.680, 69.000],
  ["M9", 558.680, 71.000],
  ["M9", 558.680, 73.000],
  ["M9", 558.680, 75.000],
  ["M9", 558.680, 77.000],
  ["M9", 558.680, 79.000],
  ["M9", 558.680, 81.000],
  ["M9", 558.680, 83.000],
  ["M9", 558.680, 117.000],
  ["M9", 558.680, 119.000],
  ["M9", 558.680, 121.000],
  ["M9", 558.680, 123.000],
  ["M9", 558.680, 125.000],
  ["M9", 558.680, 127.000],
  ["M9", 558.680, 129.000],
  ["M9", 558.680, 131.000],
  ["M9", 558.680, 133.000],
  ["M9", 558.680, 167.000],
  ["M9", 558.680, 169.000],
  ["M9", 558.680, 171.000],
  ["M9", 558.680, 173.000],
  ["M9", 558.680, 175.000],
  ["M9", 558.680, 177.000],
  ["M9", 558.680, 179.000],
  ["M9", 558.680, 181.000],
  ["M9", 558.680, 183.000],
  ["M9", 558.680, 217.000],
  ["M9", 558.680, 219.000],
  ["M9", 558.680, 221.000],
  ["M9", 558.680, 223.000],
  ["M9", 558.680, 225.000],
  ["M9", 558.680, 227.000],
  ["M9", 558.680, 229.000],
  ["M9", 558.680, 231.000],
  ["M9", 558.680, 233.000],
  ["M9", 558.680, 267.000],
  ["M9", 558.680, 269.000],
  ["M9", 558.680, 271.000],
  ["M9", 558.680, 273.000],
  ["M9", 558.680, 275.000],
  ["M9", 558.680, 277.000],
  ["M9", 558.680, 279.000],
  ["M9", 558.680, 281.000],
  ["M9", 558.680, 283.000],
  ["M9", 608.680, 17.000],
  ["M9", 608.680, 19.000],
  ["M9", 608.680, 21.000],
  ["M9", 608.680, 23.000],
  ["M9", 608.680, 25.000],
  ["M9", 608.680, 27.000],
  ["M9", 608.680, 29.000],
  ["M9", 608.680, 31.000],
  ["M9", 608.680, 33.000],
  ["M9", 608.680, 67.000],
  ["M9", 608.680, 69.000],
  ["M9", 608.680, 71.000],
  ["M9", 608.680, 73.000],
  ["M9", 608.680, 75.000],
  ["M9", 608.680, 77.000],
  ["M9", 608.680, 79.000],
  ["M9", 608.680, 81.000],
  ["M9", 608.680, 83.000],
  ["M9", 608.680, 117.000],
  ["M9", 608.680, 119.000],
  ["M9", 608.680, 121.000],
  ["M9", 608.680, 123.000],
  ["M9", 608.680, 125.000],
  ["M9", 608.680, 127.000],
  ["M9", 608.680, 129.000],
  ["M9", 608.680, 131.000],
  ["M9", 608.680, 133.000],
  ["M9", 608.680, 167.000],
  ["M9", 608.680, 169.000],
  ["M9", 608.680, 171.000],
  ["M9", 608.680, 173.000],
  ["M9", 608.680, 175.000],
  ["M9", 608.680, 177.000],
  ["M9", 608.680, 179.000],
  ["M9", 608.680, 181.000],
  ["M9", 608.680, 183.000],
  ["M9", 608.680, 217.000],
  ["M9", 608.680, 219.000],
  ["M9", 608.680, 221.000],
  ["M9", 608.680, 223.000],
  ["M9", 608.680, 225.000],
  ["M9", 608.680, 227.000],
  ["M9", 608.680, 229.000],
  ["M9", 608.680, 231.000],
  ["M9", 608.680, 233.000],
  ["M9", 608.680, 267.000],
  ["M9", 608.680, 269.000],
  ["M9", 608.680, 271.000],
  ["M9", 608.680, 273.000],
  ["M9", 608.680, 275.000],
  ["M9", 608.680, 277.000],
  ["M9", 608.680, 279.000],
  ["M9", 608.680, 281.000],
  ["M9", 608.680, 283.000],
]
# VSS: 72 bumps, 624 points
sources.VSS = [
  ["M9", 31.080, 42.000],
  ["M9", 31.080, 44.000],
  ["M9", 31.080, 46.000],
  ["M9", 31.080, 48.000],
  ["M9", 31.080, 50.000],
  ["M9", 31.080, 52.000],
  ["M9", 31.080, 54.000],
  ["M9", 31.080, 56.000],
  ["M9", 31.080, 58.000],
  ["M9", 31.080, 92.000],
  ["M9", 31.080, 94.000],
  ["M9", 31.080, 96.000],
  ["M9", 31.080, 98.000],
  ["M9", 31.080, 100.000],
  ["M9", 31.080, 102.000],
  ["M9", 31.080, 104.000],
  ["M9", 31.080, 106.000],
  ["M9", 31.080, 108.000],
  ["M9", 31.080, 142.000],
  ["M9", 31.080, 144.000],
  ["M9", 31.080, 146.000],
  ["M9", 31.080, 148.000],
  ["M9", 31.080, 150.000],
  ["M9", 31.080, 152.000],
  ["M9", 31.080, 154.000],
  ["M9", 31.080, 156.000],
  ["M9", 31.080, 158.000],
  ["M9", 31.080, 192.000],
  ["M9", 31.080, 194.000],
  ["M9", 31.080, 196.000],
  ["M9", 31.080, 198.000],
  ["M9", 31.080, 200.000],
  ["M9", 31.080, 202.000],
  ["M9", 31.080, 204.000],
  ["M9", 31.080, 206.000],
  ["M9", 31.080, 208.000],
  ["M9", 31.080, 242.000],
  ["M9", 31.080, 244.000],
  ["M9", 31.080, 246.000],
  ["M9", 31.080, 248.000],
  ["M9", 31.080, 250.000],
  ["M9", 31.080, 252.000],
  ["M9", 31.080, 254.000],
  ["M9", 31.080, 256.000],
  ["M9", 31.080, 258.000],
  ["M9", 31.080, 292.000],
  ["M9", 31.080, 294.000],
  ["M9", 31.080, 296.000],
  ["M9", 31.080, 298.000],
  ["M9", 31.080, 300.000],
  ["M9", 31.080, 302.000],
  ["M9", 31.080, 304.000],
  ["M9", 81.080, 42.000],
  ["M9", 81.080, 44.000],
  ["M9", 81.080, 46.000],
  ["M9", 81.080, 48.000],
  ["M9", 81.080, 50.000],
  ["M9", 81.080, 52.000],
  ["M9", 81.080, 54.000],
  ["M9", 81.080, 56.000],
  ["M9", 81.080, 58.000],
  ["M9", 81.080, 92.000],
  ["M9", 81.080, 94.000],
  ["M9", 81.080, 96.000],
  ["M9", 81.080, 98.000],
  ["M9", 81.080, 100.000],
  ["M9", 81.080, 102.000],
  ["M9", 81.080, 104.000],
  ["M9", 81.080, 106.000],
  ["M9", 81.080, 108.000],
  ["M9", 81.080, 142.000],
  ["M9", 81.080, 144.000],
  ["M9", 81.080, 146.000],
  ["M9", 81.080, 148.000],
  ["M9", 81.080, 150.000],
  ["M9", 81.080, 152.000],
  ["M9", 81.080, 154.000],
  ["M9", 81.080, 156.000],
  ["M9", 81.080, 158.000],
  ["M9", 81.080, 192.000],
  ["M9", 81.080, 194.000],
  ["M9", 81.080, 196.000],
  ["M9", 81.080, 198.000],
  ["M9", 81.080, 200.000],
  ["M9", 81.080, 202.000],
  ["M9", 81.080, 204.000],
  ["M9", 81.080, 206.000],
  ["M9", 81.080, 208.000],
  ["M9", 81.080, 242.000],
  ["M9", 81.080, 244.000],
  ["M9", 81.080, 246.000],
  ["M9", 81.080, 248.000],
  ["M9", 81.080, 250.000],
  ["M9", 81.080, 252.000],
  ["M9", 81.080, 254.000],
  ["M9", 81.080, 256.000],
  ["M9", 81.080, 258.000],
  ["M9", 81.080, 292.000],
  ["M9", 81.080, 294.000],
  ["M9", 81.080, 296.000],
  ["M9", 81.080, 298.000],
  ["M9", 81.080, 300.000],
  ["M9", 81.080, 302.000],
  ["M9", 81.080, 304.000],
  ["M9", 131.080, 42.000],
  ["M9", 131.080, 44.000],
  ["M9", 131.080, 46.000],
  ["M9", 131.080, 48.000],
  ["M9", 131.080, 50.000],
  ["M9", 131.080, 52.000],
  ["M9", 131.080, 54.000],
  ["M9", 131.080, 56.000],
  ["M9", 131.080, 58.000],
  ["M9", 131.080, 92.000],
  ["M9", 131.080, 94.000],
  ["M9", 131.080, 96.000],
  ["M9", 131.080, 98.000],
  ["M9", 131.080, 100.000],
  ["M9", 131.080, 102.000],
  ["M9", 131.080, 104.000],
  ["M9", 131.080, 106.000],
  ["M9", 131.080, 108.000],
  ["M9", 131.080, 142.000],
  ["M9", 131.080, 144.000],
  ["M9", 131.080, 146.000],
  ["M9", 131.080, 148.000],
  ["M9", 131.080, 150.000],
  ["M9", 131.080, 152.000],
  ["M9", 131.080, 154.000],
  ["M9", 131.080, 156.000],
  ["M9", 131.080, 158.000],
  ["M9", 131.080, 192.000],
  ["M9", 131.080, 194.000],
  ["M9", 131.080, 196.000],
  ["M9", 131.080, 198.000],
  ["M9", 131.080, 200.000],
  ["M9", 131.080, 202.000],
  ["M9", 131.080, 204.000],
  ["M9", 131.080, 206.000],
  ["M9", 131.080, 208.000],
  ["M9", 131.080, 242.000],
  ["M9", 131.080, 244.000],
  ["M9", 131.080, 246.000],
  ["M9", 131.080, 248.000],
  ["M9", 131.080, 250.000],
  ["M9", 131.080, 252.000],
  ["M9", 131.080, 254.000],
  ["M9", 131.080, 256.000],
  ["M9", 131.080, 258.000],
  ["M9", 131.080, 292.000],
  ["M9", 131.080, 294.000],
  ["M9", 131.080, 296.000],
  ["M9", 131.080, 298.000],
  ["M9", 131.080, 300.000],
  ["M9", 131.080, 302.000],
  ["M9", 131.080, 304.000],
  ["M9", 181.080, 42.000],
  ["M9", 181.080, 44.000],
  ["M9", 181.080, 46.000],
  ["M9", 181.080, 48.000],
  ["M9", 181.080, 50.000],
  ["M9", 181.080, 52.000],
  ["M9", 181.080, 54.000],
  ["M9", 181.080, 56.000],
  ["M9", 181.080, 58.000],
  ["M9", 181.080, 92.000],
  ["M9", 181.080, 94.000],
  ["M9", 181.080, 96.000],
  ["M9", 181.080, 98.000],
  ["M9", 181.080, 100.000],
  ["M9", 181.080, 102.000],
  ["M9", 181.080, 104.000],
  ["M9", 181.080, 106.000],
  ["M9", 181.080, 108.000],
  ["M9", 181.080, 142.000],
  ["M9", 181.080, 144.000],
  ["M9", 181.080, 146.000],
  ["M9", 181.080, 148.000],
  ["M9", 181.080, 150.000],
  ["M9", 181.080, 152.000],
  ["M9", 181.080, 154.000],
  ["M9", 181.080, 156.000],
  ["M9", 181.080, 158.000],
  ["M9", 181.080, 192.000],
  ["M9", 181.080, 194.000],
  ["M9", 181.080, 196.000],
  ["M9", 181.080, 198.000],
  ["M9", 181.080, 200.000],
  ["M9", 181.080, 202.000],
  ["M9", 181.080, 204.000],
  ["M9", 181.080, 206.000],
  ["M9", 181.080, 208.000],
  ["M9", 181.080, 242.000],
  ["M9", 181.080, 244.000],
  ["M9", 181.080, 246.000],
  ["M9", 181.080, 248.000],
  ["M9", 181.080, 250.000],
  ["M9", 181.080, 252.000],
  ["M9", 181.080, 254.000],
  ["M9", 181.080, 256.000],
  ["M9", 181.080, 258.000],
  ["M9", 181.080, 292.000],
  ["M9", 181.080, 294.000],
  ["M9", 181.080, 296.000],
  ["M9", 181.080, 298.000],
  ["M9", 181.080, 300.000],
  ["M9", 181.080, 302.000],
  ["M9", 181.080, 304.000],
  ["M9", 231.080, 42.000],
  ["M9", 231.080, 44.000],
  ["M9", 231.080, 46.000],
  ["M9", 231.080, 48.000],
  ["M9", 231.080, 50.000],
  ["M9", 231.080, 52.000],
  ["M9", 231.080, 54.000],
  ["M9", 231.080, 56.000],
  ["M9", 231.080, 58.000],
  ["M9", 231.080, 92.000],
  ["M9", 231.080, 94.000],
  ["M9", 231.080, 96.000],
  ["M9", 231.080, 98.000],
  ["M9", 231.080, 100.000],
  ["M9", 231.080, 102.000],
  ["M9", 231.080, 104.000],
  ["M9", 231.080, 106.000],
  ["M9", 231.080, 108.000],
  ["M9", 231.080, 142.000],
  ["M9", 231.080, 144.000],
  ["M9", 231.080, 146.000],
  ["M9", 231.080, 148.000],
  ["M9", 231.080, 150.000],
  ["M9", 231.080, 152.000],
  ["M9", 231.080, 154.000],
  ["M9", 231.080, 156.000],
  ["M9", 231.080, 158.000],
  ["M9", 231.080, 192.000],
  ["M9", 231.080, 194.000],
  ["M9", 231.080, 196.000],
  ["M9", 231.080, 198.000],
  ["M9", 231.080, 200.000],
  ["M9", 231.080, 202.000],
  ["M9", 231.080, 204.000],
  ["M9", 231.080, 206.000],
  ["M9", 231.080, 208.000],
  ["M9", 231.080, 242.000],
  ["M9", 231.080, 244.000],
  ["M9", 231.080, 246.000],
  ["M9", 231.080, 248.000],
  ["M9", 231.080, 250.000],
  ["M9", 231.080, 252.000],
  ["M9", 231.080, 254.000],
  ["M9", 231.080, 256.000],
  ["M9", 231.080, 258.000],
  ["M9", 231.080, 292.000],
  ["M9", 231.080, 294.000],
  ["M9", 231.080, 296.000],
  ["M9", 231.080, 298.000],
  ["M9", 231.080, 300.000],
  ["M9", 231.080, 302.000],
  ["M9", 231.080, 304.000],
  ["M9", 281.080, 42.000],
  ["M9", 281.080, 44.000],
  ["M9", 281.080, 46.000],
  ["M9", 281.080, 48.000],
  ["M9", 281.080, 50.000],
  ["M9", 281.080, 52.000],
  ["M9", 281.080, 54.000],
  ["M9", 281.080, 56.000],
  ["M9", 281.080, 58.000],
  ["M9", 281.080, 92.000],
  ["M9", 281.080, 94.000],
  ["M9", 281.080, 96.000],
  ["M9", 281.080, 98.000],
  ["M9", 281.080, 100.000],
  ["M9", 281.080, 102.000],
  ["M9", 281.080, 104.000],
  ["M9", 281.080, 106.000],
  ["M9", 281.080, 108.000],
  ["M9", 281.080, 142.000],
  ["M9", 281.080, 144.000],
  ["M9", 281.080, 146.000],
  ["M9", 281.080, 148.000],
  ["M9", 281.080, 150.000],
  ["M9", 281.080, 152.000],
  ["M9", 281.080, 154.000],
  ["M9", 281.080, 156.000],
  ["M9", 281.080, 158.000],
  ["M9", 281.080, 192.000],
  ["M9", 281.080, 194.000],
  ["M9", 281.080, 196.000],
  ["M9", 281.080, 198.000],
  ["M9", 281.080, 200.000],
  ["M9", 281.080, 202.000],
  ["M9", 281.080, 204.000],
  ["M9", 281.080, 206.000],
  ["M9", 281.080, 208.000],
  ["M9", 281.080, 242.000],
  ["M9", 281.080, 244.000],
  ["M9", 281.080, 246.000],
  ["M9", 281.080, 248.000],
  ["M9", 281.080, 250.000],
  ["M9", 281.080, 252.000],
  ["M9", 281.080, 254.000],
  ["M9", 281.080, 256.000],
  ["M9", 281.080, 258.000],
  ["M9", 281.080, 292.000],
  ["M9", 281.080, 294.000],
  ["M9", 281.080, 296.000],
  ["M9", 281.080, 298.000],
  ["M9", 281.080, 300.000],
  ["M9", 281.080, 302.000],
  ["M9", 281.080, 304.000],
  ["M9", 331.080, 42.000],
  ["M9", 331.080, 44.000],
  ["M9", 331.080, 46.000],
  ["M9", 331.080, 48.000],
  ["M9", 331.080, 50.000],
  ["M9", 331.080, 52.000],
  ["M9", 331.080, 54.000],
  ["M9", 331.080, 56.000],
  ["M9", 331.080, 58.000],
  ["M9", 331.080, 92.000],
  ["M9", 331.080, 94.000],
  ["M9", 331.080, 96.000],
  ["M9", 331.080, 98.000],
  ["M9", 331.080, 100.000],
  ["M9", 331.080, 102.000],
  ["M9", 331.080, 104.000],
  ["M9", 331.080, 106.000],
  ["M9", 331.080, 108.000],
  ["M9", 331.080, 142.000],
  ["M9", 331.080, 144.000],
  ["M9", 331.080, 146.000],
  ["M9", 331.080, 148.000],
  ["M9", 331.080, 150.000],
  ["M9", 331.080, 152.000],
  ["M9", 331.080, 154.000],
  ["M9", 331.080, 156.000],
  ["M9", 331.080, 158.000],
  ["M9", 331.080, 192.000],
  ["M9", 331.080, 194.000],
  ["M9", 331.080, 196.000],
  ["M9", 331.080, 198.000],
  ["M9", 331.080, 200.000],
  ["M9", 331.080, 202.000],
  ["M9", 331.080, 204.000],
  ["M9", 331.080, 206.000],
  ["M9", 331.080, 208.000],
  ["M9", 331.080, 242.000],
  ["M9", 331.080, 244.000],
  ["M9", 331.080, 246.000],
  ["M9", 331.080, 248.000],
  ["M9", 331.080, 250.000],
  ["M9", 331.080, 252.000],
  ["M9", 331.080, 254.000],
  ["M9", 331.080, 256.000],
  ["M9", 331.080, 258.000],
  ["M9", 331.080, 292.000],
  ["M9", 331.080, 294.000],
  ["M9", 331.080, 296.000],
  ["M9", 331.080, 298.000],
  ["M9", 331.080, 300.000],
  ["M9", 331.080, 302.000],
  ["M9", 331.080, 304.000],
  ["M9", 381.080, 42.000],
  ["M9", 381.080, 44.000],
  ["M9", 381.080, 46.000],
  ["M9", 381.080, 48.000],
  ["M9", 381.080, 50.000],
  ["M9", 381.080, 52.000],
  ["M9", 381.080, 54.000],
  ["M9", 381.080, 56.000],
  ["M9", 381.080, 58.000],
  ["M9", 381.080, 92.000],
  ["M9", 381.080, 94.000],
  ["M9", 381.080, 96.000],
  ["M9", 381.080, 98.000],
  ["M9", 381.080, 100.000],
  ["M9", 381.080, 102.000],
  ["M9", 381.080, 104.000],
  ["M9", 381.080, 106.000],
  ["M9", 381.080, 108.000],
  ["M9", 381.080, 142.000],
  ["M9", 381.080, 144.000],
  ["M9", 381.080, 146.000],
  ["M9", 381.080, 148.000],
  ["M9", 381.080, 150.000],
  ["M9", 381.080, 152.000],
  ["M9", 381.080, 154.000],
  ["M9", 381.080, 156.000],
  ["M9", 381.080, 158.000],
  ["M9", 381.080, 192.000],
  ["M9", 381.080, 194.000],
  ["M9", 381.080, 196.000],
  ["M9", 381.080, 198.000],
  ["M9", 381.080, 200.000],
  ["M9", 381.080, 202.000],
  ["M9", 381.080, 204.000],
  ["M9", 381.080, 206.000],
  ["M9", 381.080, 208.000],
  ["M9", 381.080, 242.000],
  ["M9", 381.080, 244.000],
  ["M9", 381.080, 246.000],
  ["M9", 381.080, 248.000],
  ["M9", 381.080, 250.000],
  ["M9", 381.080, 252.000],
  ["M9", 381.080, 254.000],
  ["M9", 381.080, 256.000],
  ["M9", 381.080, 258.000],
  ["M9", 381.080, 292.000],
  ["M9", 381.080, 294.000],
  ["M9", 381.080, 296.000],
  ["M9", 381.080, 298.000],
  ["M9", 381.080, 300.000],
  ["M9", 381.080, 302.000],
  ["M9", 381.080, 304.000],
  ["M9", 431.080, 42.000],
  ["M9", 431.080, 44.000],
  ["M9", 431.080, 46.000],
  ["M9", 431.080, 48.000],
  ["M9", 431.080, 50.000],
  ["M9", 431.080, 52.000],
  ["M9", 431.080, 54.000],
  ["M9", 431.080, 56.000],
  ["M9", 431.080, 58.000],
  ["M9", 431.080, 92.000],
  ["M9", 431.080, 94.000],
  ["M9", 431.080, 96.000],
  ["M9", 431.080, 98.000],
  ["M9", 431.080, 100.000],
  ["M9", 431.080, 102.000],
  ["M9", 431.080, 104.000],
  ["M9", 431.080, 106.000],
  ["M9", 431.080, 108.000],
  ["M9", 431.080, 142.000],
  ["M9", 431.080, 144.000],
  ["M9", 431.080, 146.000],
  ["M9", 431.080, 148.000],
  ["M9", 431.080, 150.000],
  ["M9", 431.080, 152.000],
  ["M9", 431.080, 154.000],
  ["M9", 431.080, 156.000],
  ["M9", 431.080, 158.000],
  ["M9", 431.080, 192.000],
  ["M9", 431.080, 194.000],
  ["M9", 431.080, 196.000],
  ["M9", 431.080, 198.000],
  ["M9", 431.080, 200.000],
  ["M9", 431.080, 202.000],
  ["M9", 431.080, 204.000],
  ["M9", 431.080, 206.000],
  ["M9", 431.080, 208.000],
  ["M9", 431.080, 242.000],
  ["M9", 431.080, 244.000],
  ["M9", 431.080, 246.000],
  ["M9", 431.080, 248.000],
  ["M9", 431.080, 250.000],
  ["M9", 431.080, 252.000],
  ["M9", 431.080, 254.000],
  ["M9", 431.080, 256.000],
  ["M9", 431.080, 258.000],
  ["M9", 431.080, 292.000],
  ["M9", 431.080, 294.000],
  ["M9", 431.080, 296.000],
  ["M9", 431.080, 298.000],
  ["M9", 431.080, 300.000],
  ["M9", 431.080, 302.000],
  ["M9", 431.080, 304.000],
  ["M9", 481.080, 42.000],
  ["M9", 481.080, 44.000],
  ["M9", 481.080, 46.000],
  ["M9", 481.080, 48.000],
  ["M9", 481.080, 50.000],
  ["M9", 481.080, 52.000],
  ["M9", 481.080, 54.000],
  ["M9", 481.080, 56.000],
  ["M9", 481.080, 58.000],
  ["M9", 481.080, 92.000],
  ["M9", 481.080, 94.000],
  ["M9", 481.080, 96.000],
  ["M9", 481.080, 98.000],
  ["M9", 481.080, 100.000],
  ["M9", 481.080, 102.000],
  ["M9", 481.080, 104.000],
  ["M9", 481.080, 106.000],
  ["M9", 481.080, 108.000],
  ["M9", 481.080, 142.000],
  ["M9", 481.080, 144.000],
  ["M9", 481.080, 146.000],
  ["M9", 481.080, 148.000],
  ["M9", 481.080, 150.000],
  ["M9", 481.080, 152.000],
  ["M9", 481.080, 154.000],
  ["M9", 481.080, 156.000],
  ["M9", 481.080, 158.000],
  ["M9", 481.080, 192.000],
  ["M9", 481.080, 194.000],
  ["M9", 481.080, 196.000],
  ["M9", 481.080, 198.000],
  ["M9", 481.080, 200.000],
  ["M9", 481.080, 202.000],
  ["M9", 481.080, 204.000],
  ["M9", 481.080, 206.000],
  ["M9", 481.080, 208.000],
  ["M9", 481.080, 242.000],
  ["M9", 481.080, 244.000],
  ["M9", 481.080, 246.000],
  ["M9", 481.080, 248.000],
  ["M9", 481.080, 250.000],
  ["M9", 481.080, 252.000],
  ["M9", 481.080, 254.000],
  ["M9", 481.080, 256.000],
  ["M9", 481.080, 258.000],
  ["M9", 481.080, 292.000],
  ["M9", 481.080, 294.000],
  ["M9", 481.080, 296.000],
  ["M9", 481.080, 298.000],
  ["M9", 481.080, 300.000],
  ["M9", 481.080, 302.000],
  ["M9", 481.080, 304.000],
  ["M9", 531.080, 42.000],
  ["M9", 531.080, 44.000],
  ["M9", 531.080, 46.000],
  ["M9", 531.080, 48.000],
  ["M9", 531.080, 50.000],
  ["M9", 531.080, 52.000],
  ["M9", 531.080, 54.000],
  ["M9", 531.080, 56.000],
  ["M9", 531.080, 58.000],
  ["M9", 531.080, 92.000],
  ["M9", 531.080, 94.000],
  ["M9", 531.080, 96.000],
  ["M9", 531.080, 98.000],
  ["M9", 531.080, 100.000],
  ["M9", 531.080, 102.000],
  ["M9", 531.080, 104.000],
  ["M9", 531.080, 106.000],
  ["M9", 531.080, 108.000],
  ["M9", 531.080, 142.000],
  ["M9", 531.080, 144.000],
  ["M9", 531.080, 146.000],
  ["M9", 531.080, 148.000],
  ["M9", 531.080, 150.000],
  ["M9", 531.080, 152.000],
  ["M9", 531.080, 154.000],
  ["M9", 531.080, 156.000],
  ["M9", 531.080, 158.000],
  ["M9", 531.080, 192.000],
  ["M9", 531.080, 194.000],
  ["M9", 531.080, 196.000],
  ["M9", 531.080, 198.000],
  ["M9", 531.080, 200.000],
  ["M9", 531.080, 202.000],
  ["M9", 531.080, 204.000],
  ["M9", 531.080, 206.000],
  ["M9", 531.080, 208.000],
  ["M9", 531.080, 242.000],
  ["M9", 531.080, 244.000],
  ["M9", 531.080, 246.000],
  ["M9", 531.080, 248.000],
  ["M9", 531.080, 250.000],
  ["M9", 531.080, 252.000],
  ["M9", 531.080, 254.000],
  ["M9", 531.080, 256.000],
  ["M9", 531.080, 258.000],
  ["M9", 531.080, 292.000],
  ["M9", 531.080, 294.000],
  ["M9", 531.080, 296.000],
  ["M9", 531.080, 298.000],
  ["M9", 531.080, 300.000],
  ["M9", 531.080, 302.000],
  ["M9", 531.080, 304.000],
  ["M9", 581.080, 42.000],
  ["M9", 581.080, 44.000],
  ["M9", 581.080, 46.000],
  ["M9", 581.080, 48.000],
  ["M9", 581.080, 50.000],
  ["M9", 581.080, 52.000],
  ["M9", 581.080, 54.000],
  ["M9", 581.080, 56.000],
  ["M9", 581.080, 58.000],
  ["M9", 581.080, 92.000],
  ["M9", 581.080, 94.000],
  ["M9", 581.080, 96.000],
  ["M9", 581.080, 98.000],
  ["M9", 581.080, 100.000],
  ["M9", 581.080, 102.000],
  ["M9", 581.080, 104.000],
  ["M9", 581.080, 106.000],
  ["M9", 581.080, 108.000],
  ["M9", 581.080, 142.000],
  ["M9", 581.080, 144.000],
  ["M9", 581.080, 146.000],
  ["M9", 581.080, 148.000],
  ["M9", 581.080, 150.000],
  ["M9", 581.080, 152.000],
  ["M9", 581.080, 154.000],
  ["M9", 581.080, 156.000],
  ["M9", 581.080, 158.000],
  ["M9", 581.080, 192.000],
  ["M9", 581.080, 194.000],
  ["M9", 581.080, 196.000],
  ["M9", 581.080, 198.000],
  ["M9", 581.080, 200.000],
  ["M9", 581.080, 202.000],
  ["M9", 581.080, 204.000],
  ["M9", 581.080, 206.000],
  ["M9", 581.080, 208.000],
  ["M9", 581.080, 242.000],
  ["M9", 581.080, 244.000],
  ["M9", 581.080, 246.000],
  ["M9", 581.080, 248.000],
  ["M9", 581.080, 250.000],
  ["M9", 581.080, 252.000],
  ["M9", 581.080, 254.000],
  ["M9", 581.080, 256.000],
  ["M9", 581.080, 258.000],
  ["M9", 581.080, 292.000],
  ["M9", 581.080, 294.000],
  ["M9", 581.080, 296.000],
  ["M9", 581.080, 298.000],
  ["M9", 581.080, 300.000],
  ["M9", 581.080, 302.000],
  ["M9", 581.080, 304.000],
]
# ---- end of bump feed points ----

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
# All four slice instances take the one ECO slice. The program table is the
# frozen one.
[[macro]]
name   = "fetch_slice"
lef    = "build/eco/fetch_slice/fetch_slice.lef"
gds    = "build/eco/fetch_slice/final.gds"
lib    = { slow = "build/eco/fetch_slice/fetch_slice_slow.lib", typical = "build/eco/fetch_slice/fetch_slice_typical.lib", fast = "build/eco/fetch_slice/fetch_slice_fast.lib" }
report = "build/signoff/fetch_slice_eco.full/report.json"

[[macro]]
name   = "program_table"
lef    = "build/program_table/program_table.lef"
gds    = "build/program_table/final.gds"
lib    = { slow = "build/program_table/program_table_slow.lib", typical = "build/program_table/program_table_typical.lib", fast = "build/program_table/program_table_fast.lib" }
report = "build/signoff/program_table.full/report.json"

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
