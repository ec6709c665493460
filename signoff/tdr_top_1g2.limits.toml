# Dazhou-TDR ring, 1.2 GHz grade: the grade's limits for the top level, the same block in the
# same outline with its core clock at 833 ps. The global-buffer and group budgets keep their
# share of the core cycle (65% and 40%, rounded up to the picosecond), since the buffer and
# the groups run on the same faster clock.
kind = "block"
kit = "asap7"

# the top's own logic (controller and glue) is planned at 16,000 cells; the ceiling is twice that
cells = 32000

[limits]
# 3% per rail in all, shared out as 1% in the tile and 2% at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# register-port crossings are bounded by one core period
max_delay_ns = 0.833

# core clock, functional mode: 1.2 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

# register clock, functional mode: 250 MHz, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# global buffer interface
[[timing.port]]
name = "gb_*"
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]

# processing-element group ports
[[timing.port]]
name = "grp_*"
modes = ["func"]
input_ns = [0.0, 0.334]
output_ns = [0.0, 0.334]

# register port, on the register clock
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# sustained operand injection: at least 95% of two flits a cycle
[[goal]]
figure = "bench_operand_flits_per_kcycle"
min = 1900

# drain: one reduced flit a cycle over a burst
[[goal]]
figure = "bench_drain_flits_per_kcycle"
min = 950

# outline at RTL freeze: twelve tiles at 60% utilization, channels of at most 12 um, the
# controller column and the port strips give a die of about 99,400 um2
[[goal]]
figure = "die_area_um2"
max = 100000
