include = "signoff/mcf.limits.toml"
design = "design.json"


[files]
synth = "build/flow/mcf/synth/mcf.v"
def = "build/flow/mcf/results/asap7/mcf/base/6_final.def"
gds = "build/flow/mcf/results/asap7/mcf/base/6_final.gds"

# Ports without a budget of their own (clocks, resets, scan) are static or shift at 10 ns.
# The sample and register ports keep the budgets above; drive and load are a neighbour block's.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/mcf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcf.shift.sdc"]

# Memories behave as our own models, which write plainly.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The hardened slice, placed eight times.
[[macro]]
name = "mcf_slice"
lef = "build/flow/mcf_slice/abstract/mcf_slice.lef"
gds = "build/flow/mcf_slice/results/asap7/mcf_slice/base/6_final.gds"
lib = { slow = "build/flow/mcf_slice/abstract/mcf_slice_ss.lib", typical = "build/flow/mcf_slice/abstract/mcf_slice_tt.lib", fast = "build/flow/mcf_slice/abstract/mcf_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
