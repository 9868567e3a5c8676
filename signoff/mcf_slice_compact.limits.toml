# Faujasite-MCF slice (module mcf_slice), compact derivative: the limits of
# the 1.0 GHz slice with a smaller outline. Function, clock, corners, drop,
# layers, cell ceiling and macros stay as they are. Port budgets are the
# partition's own and follow the top's.
kind = "block"
kit = "asap7"
cells = 52000                  # twice the 26,000 estimated for one slice

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M6"               # slices route on M1 to M6
top_supply_layer = "M6"        # M7 is the top's; M8 and M9 are the top's power

# The drop target assumes 2 mW for each active 128x64 macro. The macro's own
# Liberty view already gives about 2.8 mW at 1 GHz, and the check adds
# power.macro_mw on top of a view's power, so no figure is added here: the
# drop is judged at the view's power, which is above the assumed one.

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

# Outline of the compact derivative: 62% starting utilization with the
# macros counted, from the frozen netlist's 7,595 um2 of synthesized cells
# and the seventeen macros' 6,130 um2 (13,725 / 0.62 = 22,137 um2), with
# room for one 4.32 um rounding step (151.2 x 146.88 um = 22,208 um2).
[[goal]]
figure = "die_area_um2"
max = 22300
