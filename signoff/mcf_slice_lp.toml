include = "signoff/mcf_slice_lp.limits.toml"
design = "designs/mcf_slice_lp.json"

# The low-power derivative of the slice (releases 1.5 and 1.6), built in $layouts.
# The power run is the bench's workload, and '-D power_run=idle -D power_window=idle' gives the idle one.
[vars]
power_run = "workload"
power_window = "steady"
layouts = "build/flow-lp"

[files]
synth = "$layouts/mcf_slice/synth/mcf_slice.v"
def = "$layouts/mcf_slice/results/asap7/mcf_slice/base/6_final.def"
gds = "$layouts/mcf_slice/results/asap7/mcf_slice/base/6_final.gds"

# The low-power slice drops into the compact slice's place: its ports, pin places and outline.
[frozen]
start = "build/flow-compact/mcf_slice/results/asap7/mcf_slice/base/6_final.def"
keep = ["ports", "pins", "outline"]
reason = "the low-power slice keeps the compact slice's ports, pin places and outline"

[power]
workload = "test=$power_run"
from_ns = "${power_window}_from_ns"
to_ns = "${power_window}_to_ns"

# Every slice input and output is registered in the slice, and a spine register sits at most one
# column away, so each port gets 300 ps of the period at the slice edge.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/mcf_slice_lp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcf_slice.shift.sdc"]

# Memories behave as our own models, which write plainly.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
