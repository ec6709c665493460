include = "signoff/tdr_top.limits.toml"
design = "designs/tdr_top.json"

[[mode]]
name = "func"
sdc = ["constraints/tdr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdr_top.shift.sdc"]

# scan ports in functional mode, and every port in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[macro]]
name = "tdr_tile"
lef = "build/tdr_top/tile/tdr_tile.lef"
lib = { slow = "build/tdr_top/tile/tdr_tile_slow.lib", typical = "build/tdr_top/tile/tdr_tile_typical.lib", fast = "build/tdr_top/tile/tdr_tile_fast.lib" }
