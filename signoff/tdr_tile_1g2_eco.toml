# Ring stop of the 1.2 GHz grade after leakage recovery: the grade's closed tile with
# thresholds raised by slack and a few cells resized, on the grade's limits
include = "signoff/tdr_tile_1g2.limits.toml"
design = "designs/tdr_tile_1g2.json"

[files]
synth = "build/1g2/tdr_tile/synth/tdr_tile.v"
def = "build/1g2/eco/tdr_tile/6_final.def"
gds = "build/1g2/eco/tdr_tile/6_final.gds"

# The recovery swaps and resizes cells of the closed tile and routes the resized cells' nets
# again. Ports, pins, outline and clock tree stay, and the logic differs only in cell sizes
# and flavours.
[frozen]
start = "build/1g2/tdr_tile/6_final.def"
keep = ["ports", "pins", "outline", "logic", "clock_tree"]

[[allow]]
what = "constant_output"
names = ["cw_out_mask[11]", "ccw_out_mask[11]"]
reason = "a stop shifts the destination mask right by one as it forwards a flit, so bit 11 of an outgoing mask is always 0"

[[mode]]
name = "func"
sdc = ["constraints/tdr_tile_1g2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdr_tile_1g2.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# the grade's tile budgets: group ports 384 ps, ring, return and status links 480 ps
[[timing.port]]
name = "grp_*"
modes = ["func"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]

[[timing.port]]
name = "cw_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "ccw_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Leakage at TT after recovery: the grade's closed tile read 0.0311 mW and a trial recovery
# 0.0143 mW in sign-off's power check, so the goal leaves that trial about a tenth in hand
[[goal]]
figure = "leakage_power_mw"
max = 0.016
