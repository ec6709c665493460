include = "signoff/tdr_tile_1g2.limits.toml"
design = "designs/tdr_tile_1g2.json"

[files]
synth = "build/1g2/tdr_tile/synth/tdr_tile.v"
def = "build/1g2/tdr_tile/6_final.def"
gds = "build/1g2/tdr_tile/6_final.gds"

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
