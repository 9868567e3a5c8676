# Faujasite-MCF top level (module mcf), low-power derivative: the compact top
# at 1.0 GHz with the function of release 1.4, built from the low-power
# slice, in the same outline and with the same pins. Clocks, modes, port
# budgets, drop, layers, cell ceiling, input rate and outline are those of
# the compact top; the one addition is the power goal at the end.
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

# The outline of the compact top (604.8 x 330.48 um = 199,874 um2).
[[goal]]
figure = "die_area_um2"
max = 202000

# Power on the bench's sustained workload (the steady window of the
# workload run, typical corner), the eight slices included. Release 1.3's
# compact top draws 645.7 mW: eight slices of 78.7 mW and 16.0 mW of the
# top's own cells. Eight low-power slices at their 48 mW goal and the top's
# own cells as they are give 400 mW.
[[goal]]
figure = "power_mw"
max = 400.0
