# Ring stop after leakage recovery: the closed tile with thresholds raised by slack and a
# few cells resized, on the same limits
include = "signoff/tdr_tile.limits.toml"
design = "designs/tdr_tile.json"

[files]
synth = "build/tdr_tile/synth/tdr_tile.v"
def = "build/eco/tdr_tile/6_final.def"
gds = "build/eco/tdr_tile/6_final.gds"

# The recovery swaps and resizes cells of the closed tile and routes the resized cells' nets
# again. Ports, pins, outline and clock tree stay, and the logic differs only in cell sizes
# and flavours.
[frozen]
start = "build/tdr_tile/6_final.def"
keep = ["ports", "pins", "outline", "logic", "clock_tree"]

[[allow]]
what = "constant_output"
names = ["cw_out_mask[11]", "ccw_out_mask[11]"]
reason = "a stop shifts the destination mask right by one as it forwards a flit, so bit 11 of an outgoing mask is always 0"

[[mode]]
name = "func"
sdc = ["constraints/tdr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdr_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# the project's tile budgets: group ports 450 ps, ring, return and status links 700 ps
[[timing.port]]
name = "grp_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cw_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "ccw_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Leakage at TT after recovery
# Set at 0.012 mW from release 1.0's recovered tile. The tile of release 1.3, whose stops
# pass placeholders on, recovers from 0.0256 to 0.0121 mW in sign-off's reading (0.0259 to
# 0.0110 mW in release 1.2) with the same recovery and margins, so the goal is 0.0125 mW.
[[goal]]
figure = "leakage_power_mw"
max = 0.0125
