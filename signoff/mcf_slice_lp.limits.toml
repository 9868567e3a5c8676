# Faujasite-MCF slice (module mcf_slice), low-power derivative: the compact
# slice at 1.0 GHz with the function of release 1.4, in the same outline and
# with the same ports, and with its workload power recovered. Function, clock,
# corners, drop, layers, cell ceiling, macros and outline are those of the
# compact slice; the one addition is the power goal at the end.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the 26,000 estimated for one slice

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M6"               # slices route on M1 to M6
top_supply_layer = "M6"        # M7 is the top's; M8 and M9 are the top's power

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Sixteen fakeram7_128x64 tile-store banks and one fakeram7_256x32
# displacement-field store: 16 x 361.152 + 351.12 um2.
[[goal]]
figure = "macro_area_um2"
min = 6129.0
max = 6130.1

# The outline of the compact slice (151.2 x 146.88 um = 22,208 um2).
[[goal]]
figure = "die_area_um2"
max = 22300

# Power on the bench's sustained workload (the steady window of the
# workload run, typical corner). The compact slice of release 1.3 draws
# 78.7 mW, 48.2 mW of it in the seventeen macros, whose views charge every
# clock edge whether the macro is enabled or not. The slot table lets the
# tile store make at most 22 accesses in eight cycles over its sixteen
# banks, so macro clocks that pulse only on an access draw at most about
# 8 mW; 48 mW leaves room for the gates and the clock tree that this takes.
[[goal]]
figure = "power_mw"
max = 48.0
