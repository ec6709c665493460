# the bumps are generated from the outline and the grid (make top-bumps)
include = ["signoff/tdr_top_1g2.limits.toml", "signoff/tdr_top.bumps.toml"]
design = "designs/tdr_top_1g2.json"

# Sign-off's timing audit of the whole top runs longer than its default hour
patience = 3

[files]
synth = "build/1g2/tdr_top/synth/tdr_top.v"
def = "build/1g2/tdr_top/6_final.def"
gds = "build/1g2/tdr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdr_top_1g2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdr_top_1g2.shift.sdc"]

# scan ports in functional mode, and every port in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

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

# inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "gb_desc_data[31]", "gb_desc_data[48]", "gb_desc_data[49]", "gb_desc_data[50]", "gb_desc_data[51]", "gb_desc_data[52]", "gb_desc_data[53]", "gb_desc_data[54]", "gb_desc_data[55]", "gb_desc_data[56]", "gb_desc_data[57]", "gb_desc_data[58]", "gb_desc_data[59]", "gb_desc_data[60]", "gb_desc_data[61]", "gb_desc_data[62]", "gb_desc_data[63]"]
reason = "the interface ignores cfg_addr bits 1:0, write data above the widest register field (bit 6) and the reserved descriptor bits 31 and 63:48"

# the routed ring stop, hardened once and placed twelve times
[[macro]]
name = "tdr_tile"
lef = "build/1g2/tdr_tile/views/tdr_tile.lef"
gds = "build/1g2/tdr_tile/6_final.gds"
lib = { slow = "build/1g2/tdr_tile/views/tdr_tile_slow.lib", typical = "build/1g2/tdr_tile/views/tdr_tile_typical.lib", fast = "build/1g2/tdr_tile/views/tdr_tile_fast.lib" }

# resets
# Both modes: neither holds scan_en, so the reset pins reach the same first stages in each.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "shift"]
reason = "each reset pin reaches only the first stage of a two-flop reset synchronizer on its own clock"

# the register port's handshake and the core reset seen on the register clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_cfg_port.req*"]
reason = "the request, registered on reg_clk together with its fields, enters the core through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_reg_file.ack*"]
reason = "the core's acknowledge returns to the register clock through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.core_rst_n*"]
reason = "a copy of the core reset holds cfg_ack low on the register clock, through two flip-flops"

# the top bit of each tile's masks
[[crossing]]
scheme = "static"
from = ["g_stop[*].u_tile.cw_out_mask[11]", "g_stop[*].u_tile.ccw_out_mask[11]"]
reason = "tied to 0 inside every tile, since a mask shifted once per stop has its top bit 0, which the constraints state by case analysis"

# data held still by the handshake
[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_cfg_port.field_*"]
reason = "address, direction and write data are loaded with the request and held until it is acknowledged, and the core samples them only once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_reg_file.rdata*"]
reason = "the read data is held while the acknowledge is high, and the register side loads it only once the synchronized acknowledge arrives"
