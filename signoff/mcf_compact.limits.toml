# Faujasite-MCF top level (module mcf), compact derivative: the limits of
# the 1.0 GHz top with a smaller outline, built from the compact slice.
# Clocks, modes, port budgets, drop, layers, cell ceiling and input rate
# stay as they are.
# The top holds the ingest distributor, the output merge, the lateral
# median and the register port, and eight hardened mcf_slice blocks.
kind = "block"
kit = "asap7"
cells = 24000                  # the top level's own cells: twice the 12,000 estimated

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # the top routes signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

# Core clock 1.0 GHz at SS 0.63 V 100 C; hold also at FF.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Register clock 100 MHz, asynchronous to the core.
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz, every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Sample input interface (in_valid, in_ready, in_data, in_first): 450 ps.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Sample output interface (out_valid, out_ready, out_data, out_first): 400 ps.
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Register port (reg_req, reg_ack, reg_write, reg_addr, reg_wdata, reg_rdata) on reg_clk: 4 ns each way.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained input rate: 4 samples per cycle, from the bench's workload run
# (FIGURE in_samples_per_kcycle, steady state).
[[goal]]
figure = "bench_in_samples_per_kcycle"
min = 3990

# Outline of the compact derivative: two rows of four compact slices (at
# most 22,300 um2 each), with the spine, margins and channels of at most
# 12 um that the 1.0 top gives them (for 151.2 x 146.88 um slices,
# 622.08 x 321.84 um = 200,210 um2, about 2:1).
[[goal]]
figure = "die_area_um2"
max = 202000
