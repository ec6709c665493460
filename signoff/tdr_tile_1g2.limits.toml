# Dazhou-TDR ring stop, 1.2 GHz grade: the grade's limits for the hardened tile, the same
# tile in the same outline with its core clock at 833 ps
kind = "block"
kit = "asap7"

# planned size 25,000 cells; the ceiling is twice that
cells = 50000

[limits]
# 3% per rail in all, shared out as 1% in the tile and 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, functional mode: 1.2 GHz at SS with 30 ps setup and 10 ps hold uncertainty
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# operand hop at most 3 cycles; return hop, add included, at most 7
[[goal]]
figure = "bench_operand_hop_cycles"
max = 3

[[goal]]
figure = "bench_return_hop_cycles"
max = 7

# outline at RTL freeze: 3,532 um2 of placed scan netlist at 60% utilization needs a core of
# 5,886 um2, which with the pin margin gives a die of 6,247 um2; the bound leaves room for the
# site and row grid
[[goal]]
figure = "die_area_um2"
max = 6300
