include = "signoff/mcf_lp.limits.toml"
design = "designs/mcf_lp.json"

# The low-power derivative of the top (release 1.6): the function of release 1.4 with the mode bits
# taken at the transfer of beat 0, over the low-power slices, built anew in $layouts.
# The power run is the bench's workload, and '-D power_run=idle -D power_window=idle' gives the idle one.
[vars]
power_run = "workload"
power_window = "steady"
layouts = "build/flow-lp"

[files]
synth = "$layouts/mcf/synth/mcf.v"
def = "$layouts/mcf/results/asap7/mcf/base/6_final.def"
gds = "$layouts/mcf/results/asap7/mcf/base/6_final.gds"

# The low-power top drops into the place of the routed 1.4 top: its ports, pin places, pin order and
# outline.
[frozen]
start = "build/flow-compact/mcf/results/asap7/mcf/eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power top keeps the 1.4 top's ports, pins, pin order and outline"

[power]
workload = "test=$power_run"
from_ns = "${power_window}_from_ns"
to_ns = "${power_window}_to_ns"
# The supplies enter at the bumps, 40 um apart on each rail, through the M9 straps under each
# 16 um pad: three points a strap, as the layout's bump plan gives them.
# The lists are pasted unchanged from what flow/power_sources.tcl writes for the top floorplan
# (make compact-top-sources), as in signoff/mcf.toml; make signoff-lp runs the script again on the
# low-power top's floorplan and fails when a point differs.
sources.VDD = [["M9", 24.160, 14.000], ["M9", 24.160, 20.000], ["M9", 24.160, 26.000], ["M9", 16.160, 14.000], ["M9", 16.160, 20.000], ["M9", 16.160, 26.000], ["M9", 64.160, 14.000], ["M9", 64.160, 20.000], ["M9", 64.160, 26.000], ["M9", 56.160, 14.000], ["M9", 56.160, 20.000], ["M9", 56.160, 26.000], ["M9", 104.160, 14.000], ["M9", 104.160, 20.000], ["M9", 104.160, 26.000], ["M9", 96.160, 14.000], ["M9", 96.160, 20.000], ["M9", 96.160, 26.000], ["M9", 144.160, 14.000], ["M9", 144.160, 20.000], ["M9", 144.160, 26.000], ["M9", 136.160, 14.000], ["M9", 136.160, 20.000], ["M9", 136.160, 26.000], ["M9", 184.160, 14.000], ["M9", 184.160, 20.000], ["M9", 184.160, 26.000], ["M9", 176.160, 14.000], ["M9", 176.160, 20.000], ["M9", 176.160, 26.000], ["M9", 224.160, 14.000], ["M9", 224.160, 20.000], ["M9", 224.160, 26.000], ["M9", 216.160, 14.000], ["M9", 216.160, 20.000], ["M9", 216.160, 26.000], ["M9", 264.160, 14.000], ["M9", 264.160, 20.000], ["M9", 264.160, 26.000], ["M9", 256.160, 14.000], ["M9", 256.160, 20.000], ["M9", 256.160, 26.000], ["M9", 304.160, 14.000], ["M9", 304.160, 20.000], ["M9", 304.160, 26.000], ["M9", 296.160, 14.000], ["M9", 296.160, 20.000], ["M9", 296.160, 26.000], ["M9", 344.160, 14.000], ["M9", 344.160, 20.000], ["M9", 344.160, 26.000], ["M9", 336.160, 14.000], ["M9", 336.160, 20.000], ["M9", 336.160, 26.000], ["M9", 384.160, 14.000], ["M9", 384.160, 20.000], ["M9", 384.160, 26.000], ["M9", 376.160, 14.000], ["M9", 376.160, 20.000], ["M9", 376.160, 26.000], ["M9", 424.160, 14.000], ["M9", 424.160, 20.000], ["M9", 424.160, 26.000], ["M9", 416.160, 14.000], ["M9", 416.160, 20.000], ["M9", 416.160, 26.000], ["M9", 464.160, 14.000], ["M9", 464.160, 20.000], ["M9", 464.160, 26.000], ["M9", 456.160, 14.000], ["M9", 456.160, 20.000], ["M9", 456.160, 26.000], ["M9", 504.160, 14.000], ["M9", 504.160, 20.000], ["M9", 504.160, 26.000], ["M9", 496.160, 14.000], ["M9", 496.160, 20.000], ["M9", 496.160, 26.000], ["M9", 544.160, 14.000], ["M9", 544.160, 20.000], ["M9", 544.160, 26.000], ["M9", 536.160, 14.000], ["M9", 536.160, 20.000], ["M9", 536.160, 26.000], ["M9", 584.160, 14.000], ["M9", 584.160, 20.000], ["M9", 584.160, 26.000], ["M9", 576.160, 14.000], ["M9", 576.160, 20.000], ["M9", 576.160, 26.000], ["M9", 24.160, 54.000], ["M9", 24.160, 60.000], ["M9", 24.160, 66.000], ["M9", 16.160, 54.000], ["M9", 16.160, 60.000], ["M9", 16.160, 66.000], ["M9", 64.160, 54.000], ["M9", 64.160, 60.000], ["M9", 64.160, 66.000], ["M9", 56.160, 54.000], ["M9", 56.160, 60.000], ["M9", 56.160, 66.000], ["M9", 104.160, 54.000], ["M9", 104.160, 60.000], ["M9", 104.160, 66.000], ["M9", 96.160, 54.000], ["M9", 96.160, 60.000], ["M9", 96.160, 66.000], ["M9", 144.160, 54.000], ["M9", 144.160, 60.000], ["M9", 144.160, 66.000], ["M9", 136.160, 54.000], ["M9", 136.160, 60.000], ["M9", 136.160, 66.000], ["M9", 184.160, 54.000], ["M9", 184.160, 60.000], ["M9", 184.160, 66.000], ["M9", 176.160, 54.000], ["M9", 176.160, 60.000], ["M9", 176.160, 66.000], ["M9", 224.160, 54.000], ["M9", 224.160, 60.000], ["M9", 224.160, 66.000], ["M9", 216.160, 54.000], ["M9", 216.160, 60.000], ["M9", 216.160, 66.000], ["M9", 264.160, 54.000], ["M9", 264.160, 60.000], ["M9", 264.160, 66.000], ["M9", 256.160, 54.000], ["M9", 256.160, 60.000], ["M9", 256.160, 66.000], ["M9", 304.160, 54.000], ["M9", 304.160, 60.000], ["M9", 304.160, 66.000], ["M9", 296.160, 54.000], ["M9", 296.160, 60.000], ["M9", 296.160, 66.000], ["M9", 344.160, 54.000], ["M9", 344.160, 60.000], ["M9", 344.160, 66.000], ["M9", 336.160, 54.000], ["M9", 336.160, 60.000], ["M9", 336.160, 66.000], ["M9", 384.160, 54.000], ["M9", 384.160, 60.000], ["M9", 384.160, 66.000], ["M9", 376.160, 54.000], ["M9", 376.160, 60.000], ["M9", 376.160, 66.000], ["M9", 424.160, 54.000], ["M9", 424.160, 60.000], ["M9", 424.160, 66.000], ["M9", 416.160, 54.000], ["M9", 416.160, 60.000], ["M9", 416.160, 66.000], ["M9", 464.160, 54.000], ["M9", 464.160, 60.000], ["M9", 464.160, 66.000], ["M9", 456.160, 54.000], ["M9", 456.160, 60.000], ["M9", 456.160, 66.000], ["M9", 504.160, 54.000], ["M9", 504.160, 60.000], ["M9", 504.160, 66.000], ["M9", 496.160, 54.000], ["M9", 496.160, 60.000], ["M9", 496.160, 66.000], ["M9", 544.160, 54.000], ["M9", 544.160, 60.000], ["M9", 544.160, 66.000], ["M9", 536.160, 54.000], ["M9", 536.160, 60.000], ["M9", 536.160, 66.000], ["M9", 584.160, 54.000], ["M9", 584.160, 60.000], ["M9", 584.160, 66.000], ["M9", 576.160, 54.000], ["M9", 576.160, 60.000], ["M9", 576.160, 66.000], ["M9", 24.160, 94.000], ["M9", 24.160, 100.000], ["M9", 24.160, 106.000], ["M9", 16.160, 94.000], ["M9", 16.160, 100.000], ["M9", 16.160, 106.000], ["M9", 64.160, 94.000], ["M9", 64.160, 100.000], ["M9", 64.160, 106.000], ["M9", 56.160, 94.000], ["M9", 56.160, 100.000], ["M9", 56.160, 106.000], ["M9", 104.160, 94.000], ["M9", 104.160, 100.000], ["M9", 104.160, 106.000], ["M9", 96.160, 94.000], ["M9", 96.160, 100.000], ["M9", 96.160, 106.000], ["M9", 144.160, 94.000], ["M9", 144.160, 100.000], ["M9", 144.160, 106.000], ["M9", 136.160, 94.000], ["M9", 136.160, 100.000], ["M9", 136.160, 106.000], ["M9", 184.160, 94.000], ["M9", 184.160, 100.000], ["M9", 184.160, 106.000], ["M9", 176.160, 94.000], ["M9", 176.160, 100.000], ["M9", 176.160, 106.000], ["M9", 224.160, 94.000], ["M9", 224.160, 100.000], ["M9", 224.160, 106.000], ["M9", 216.160, 94.000], ["M9", 216.160, 100.000], ["M9", 216.160, 106.000], ["M9", 264.160, 94.000], ["M9", 264.160, 100.000], ["M9", 264.160, 106.000], ["M9", 256.160, 94.000], ["M9", 256.160, 100.000], ["M9", 256.160, 106.000], ["M9", 304.160, 94.000], ["M9", 304.160, 100.000], ["M9", 304.160, 106.000], ["M9", 296.160, 94.000], ["M9", 296.160, 100.000], ["M9", 296.160, 106.000], ["M9", 344.160, 94.000], ["M9", 344.160, 100.000], ["M9", 344.160, 106.000], ["M9", 336.160, 94.000], ["M9", 336.160, 100.000], ["M9", 336.160, 106.000], ["M9", 384.160, 94.000], ["M9", 384.160, 100.000], ["M9", 384.160, 106.000], ["M9", 376.160, 94.000], ["M9", 376.160, 100.000], ["M9", 376.160, 106.000], ["M9", 424.160, 94.000], ["M9", 424.160, 100.000], ["M9", 424.160, 106.000], ["M9", 416.160, 94.000], ["M9", 416.160, 100.000], ["M9", 416.160, 106.000], ["M9", 464.160, 94.000], ["M9", 464.160, 100.000], ["M9", 464.160, 106.000], ["M9", 456.160, 94.000], ["M9", 456.160, 100.000], ["M9", 456.160, 106.000], ["M9", 504.160, 94.000], ["M9", 504.160, 100.000], ["M9", 504.160, 106.000], ["M9", 496.160, 94.000], ["M9", 496.160, 100.000], ["M9", 496.160, 106.000], ["M9", 544.160, 94.000], ["M9", 544.160, 100.000], ["M9", 544.160, 106.000], ["M9", 536.160, 94.000], ["M9", 536.160, 100.000], ["M9", 536.160, 106.000], ["M9", 584.160, 94.000], ["M9", 584.160, 100.000], ["M9", 584.160, 106.000], ["M9", 576.160, 94.000], ["M9", 576.160, 100.000], ["M9", 576.160, 106.000], ["M9", 24.160, 134.000], ["M9", 24.160, 140.000], ["M9", 24.160, 146.000], ["M9", 16.160, 134.000], ["M9", 16.160, 140.000], ["M9", 16.160, 146.000], ["M9", 64.160, 134.000], ["M9", 64.160, 140.000], ["M9", 64.160, 146.000], ["M9", 56.160, 134.000], ["M9", 56.160, 140.000], ["M9", 56.160, 146.000], ["M9", 104.160, 134.000], ["M9", 104.160, 140.000], ["M9", 104.160, 146.000], ["M9", 96.160, 134.000], ["M9", 96.160, 140.000], ["M9", 96.160, 146.000], ["M9", 144.160, 134.000], ["M9", 144.160, 140.000], ["M9", 144.160, 146.000], ["M9", 136.160, 134.000], ["M9", 136.160, 140.000], ["M9", 136.160, 146.000], ["M9", 184.160, 134.000], ["M9", 184.160, 140.000], ["M9", 184.160, 146.000], ["M9", 176.160, 134.000], ["M9", 176.160, 140.000], ["M9", 176.160, 146.000], ["M9", 224.160, 134.000], ["M9", 224.160, 140.000], ["M9", 224.160, 146.000], ["M9", 216.160, 134.000], ["M9", 216.160, 140.000], ["M9", 216.160, 146.000], ["M9", 264.160, 134.000], ["M9", 264.160, 140.000], ["M9", 264.160, 146.000], ["M9", 256.160, 134.000], ["M9", 256.160, 140.000], ["M9", 256.160, 146.000], ["M9", 304.160, 134.000], ["M9", 304.160, 140.000], ["M9", 304.160, 146.000], ["M9", 296.160, 134.000], ["M9", 296.160, 140.000], ["M9", 296.160, 146.000], ["M9", 344.160, 134.000], ["M9", 344.160, 140.000], ["M9", 344.160, 146.000], ["M9", 336.160, 134.000], ["M9", 336.160, 140.000], ["M9", 336.160, 146.000], ["M9", 384.160, 134.000], ["M9", 384.160, 140.000], ["M9", 384.160, 146.000], ["M9", 376.160, 134.000], ["M9", 376.160, 140.000], ["M9", 376.160, 146.000], ["M9", 424.160, 134.000], ["M9", 424.160, 140.000], ["M9", 424.160, 146.000], ["M9", 416.160, 134.000], ["M9", 416.160, 140.000], ["M9", 416.160, 146.000], ["M9", 464.160, 134.000], ["M9", 464.160, 140.000], ["M9", 464.160, 146.000], ["M9", 456.160, 134.000], ["M9", 456.160, 140.000], ["M9", 456.160, 146.000], ["M9", 504.160, 134.000], ["M9", 504.160, 140.000], ["M9", 504.160, 146.000], ["M9", 496.160, 134.000], ["M9", 496.160, 140.000], ["M9", 496.160, 146.000], ["M9", 544.160, 134.000], ["M9", 544.160, 140.000], ["M9", 544.160, 146.000], ["M9", 536.160, 134.000], ["M9", 536.160, 140.000], ["M9", 536.160, 146.000], ["M9", 584.160, 134.000], ["M9", 584.160, 140.000], ["M9", 584.160, 146.000], ["M9", 576.160, 134.000], ["M9", 576.160, 140.000], ["M9", 576.160, 146.000], ["M9", 24.160, 174.000], ["M9", 24.160, 180.000], ["M9", 24.160, 186.000], ["M9", 16.160, 174.000], ["M9", 16.160, 180.000], ["M9", 16.160, 186.000], ["M9", 64.160, 174.000], ["M9", 64.160, 180.000], ["M9", 64.160, 186.000], ["M9", 56.160, 174.000], ["M9", 56.160, 180.000], ["M9", 56.160, 186.000], ["M9", 104.160, 174.000], ["M9", 104.160, 180.000], ["M9", 104.160, 186.000], ["M9", 96.160, 174.000], ["M9", 96.160, 180.000], ["M9", 96.160, 186.000], ["M9", 144.160, 174.000], ["M9", 144.160, 180.000], ["M9", 144.160, 186.000], ["M9", 136.160, 174.000], ["M9", 136.160, 180.000], ["M9", 136.160, 186.000], ["M9", 184.160, 174.000], ["M9", 184.160, 180.000], ["M9", 184.160, 186.000], ["M9", 176.160, 174.000], ["M9", 176.160, 180.000], ["M9", 176.160, 186.000], ["M9", 224.160, 174.000], ["M9", 224.160, 180.000], ["M9", 224.160, 186.000], ["M9", 216.160, 174.000], ["M9", 216.160, 180.000], ["M9", 216.160, 186.000], ["M9", 264.160, 174.000], ["M9", 264.160, 180.000], ["M9", 264.160, 186.000], ["M9", 256.160, 174.000], ["M9", 256.160, 180.000], ["M9", 256.160, 186.000], ["M9", 304.160, 174.000], ["M9", 304.160, 180.000], ["M9", 304.160, 186.000], ["M9", 296.160, 174.000], ["M9", 296.160, 180.000], ["M9", 296.160, 186.000], ["M9", 344.160, 174.000], ["M9", 344.160, 180.000], ["M9", 344.160, 186.000], ["M9", 336.160, 174.000], ["M9", 336.160, 180.000], ["M9", 336.160, 186.000], ["M9", 384.160, 174.000], ["M9", 384.160, 180.000], ["M9", 384.160, 186.000], ["M9", 376.160, 174.000], ["M9", 376.160, 180.000], ["M9", 376.160, 186.000], ["M9", 424.160, 174.000], ["M9", 424.160, 180.000], ["M9", 424.160, 186.000], ["M9", 416.160, 174.000], ["M9", 416.160, 180.000], ["M9", 416.160, 186.000], ["M9", 464.160, 174.000], ["M9", 464.160, 180.000], ["M9", 464.160, 186.000], ["M9", 456.160, 174.000], ["M9", 456.160, 180.000], ["M9", 456.160, 186.000], ["M9", 504.160, 174.000], ["M9", 504.160, 180.000], ["M9", 504.160, 186.000], ["M9", 496.160, 174.000], ["M9", 496.160, 180.000], ["M9", 496.160, 186.000], ["M9", 544.160, 174.000], ["M9", 544.160, 180.000], ["M9", 544.160, 186.000], ["M9", 536.160, 174.000], ["M9", 536.160, 180.000], ["M9", 536.160, 186.000], ["M9", 584.160, 174.000], ["M9", 584.160, 180.000], ["M9", 584.160, 186.000], ["M9", 576.160, 174.000], ["M9", 576.160, 180.000], ["M9", 576.160, 186.000], ["M9", 24.160, 214.000], ["M9", 24.160, 220.000], ["M9", 24.160, 226.000], ["M9", 16.160, 214.000], ["M9", 16.160, 220.000], ["M9", 16.160, 226.000], ["M9", 64.160, 214.000], ["M9", 64.160, 220.000], ["M9", 64.160, 226.000], ["M9", 56.160, 214.000], ["M9", 56.160, 220.000], ["M9", 56.160, 226.000], ["M9", 104.160, 214.000], ["M9", 104.160, 220.000], ["M9", 104.160, 226.000], ["M9", 96.160, 214.000], ["M9", 96.160, 220.000], ["M9", 96.160, 226.000], ["M9", 144.160, 214.000], ["M9", 144.160, 220.000], ["M9", 144.160, 226.000], ["M9", 136.160, 214.000], ["M9", 136.160, 220.000], ["M9", 136.160, 226.000], ["M9", 184.160, 214.000], ["M9", 184.160, 220.000], ["M9", 184.160, 226.000], ["M9", 176.160, 214.000], ["M9", 176.160, 220.000], ["M9", 176.160, 226.000], ["M9", 224.160, 214.000], ["M9", 224.160, 220.000], ["M9", 224.160, 226.000], ["M9", 216.160, 214.000], ["M9", 216.160, 220.000], ["M9", 216.160, 226.000], ["M9", 264.160, 214.000], ["M9", 264.160, 220.000], ["M9", 264.160, 226.000], ["M9", 256.160, 214.000], ["M9", 256.160, 220.000], ["M9", 256.160, 226.000], ["M9", 304.160, 214.000], ["M9", 304.160, 220.000], ["M9", 304.160, 226.000], ["M9", 296.160, 214.000], ["M9", 296.160, 220.000], ["M9", 296.160, 226.000], ["M9", 344.160, 214.000], ["M9", 344.160, 220.000], ["M9", 344.160, 226.000], ["M9", 336.160, 214.000], ["M9", 336.160, 220.000], ["M9", 336.160, 226.000], ["M9", 384.160, 214.000], ["M9", 384.160, 220.000], ["M9", 384.160, 226.000], ["M9", 376.160, 214.000], ["M9", 376.160, 220.000], ["M9", 376.160, 226.000], ["M9", 424.160, 214.000], ["M9", 424.160, 220.000], ["M9", 424.160, 226.000], ["M9", 416.160, 214.000], ["M9", 416.160, 220.000], ["M9", 416.160, 226.000], ["M9", 464.160, 214.000], ["M9", 464.160, 220.000], ["M9", 464.160, 226.000], ["M9", 456.160, 214.000], ["M9", 456.160, 220.000], ["M9", 456.160, 226.000], ["M9", 504.160, 214.000], ["M9", 504.160, 220.000], ["M9", 504.160, 226.000], ["M9", 496.160, 214.000], ["M9", 496.160, 220.000], ["M9", 496.160, 226.000], ["M9", 544.160, 214.000], ["M9", 544.160, 220.000], ["M9", 544.160, 226.000], ["M9", 536.160, 214.000], ["M9", 536.160, 220.000], ["M9", 536.160, 226.000], ["M9", 584.160, 214.000], ["M9", 584.160, 220.000], ["M9", 584.160, 226.000], ["M9", 576.160, 214.000], ["M9", 576.160, 220.000], ["M9", 576.160, 226.000], ["M9", 24.160, 254.000], ["M9", 24.160, 260.000], ["M9", 24.160, 266.000], ["M9", 16.160, 254.000], ["M9", 16.160, 260.000], ["M9", 16.160, 266.000], ["M9", 64.160, 254.000], ["M9", 64.160, 260.000], ["M9", 64.160, 266.000], ["M9", 56.160, 254.000], ["M9", 56.160, 260.000], ["M9", 56.160, 266.000], ["M9", 104.160, 254.000], ["M9", 104.160, 260.000], ["M9", 104.160, 266.000], ["M9", 96.160, 254.000], ["M9", 96.160, 260.000], ["M9", 96.160, 266.000], ["M9", 144.160, 254.000], ["M9", 144.160, 260.000], ["M9", 144.160, 266.000], ["M9", 136.160, 254.000], ["M9", 136.160, 260.000], ["M9", 136.160, 266.000], ["M9", 184.160, 254.000], ["M9", 184.160, 260.000], ["M9", 184.160, 266.000], ["M9", 176.160, 254.000], ["M9", 176.160, 260.000], ["M9", 176.160, 266.000], ["M9", 224.160, 254.000], ["M9", 224.160, 260.000], ["M9", 224.160, 266.000], ["M9", 216.160, 254.000], ["M9", 216.160, 260.000], ["M9", 216.160, 266.000], ["M9", 264.160, 254.000], ["M9", 264.160, 260.000], ["M9", 264.160, 266.000], ["M9", 256.160, 254.000], ["M9", 256.160, 260.000], ["M9", 256.160, 266.000], ["M9", 304.160, 254.000], ["M9", 304.160, 260.000], ["M9", 304.160, 266.000], ["M9", 296.160, 254.000], ["M9", 296.160, 260.000], ["M9", 296.160, 266.000], ["M9", 344.160, 254.000], ["M9", 344.160, 260.000], ["M9", 344.160, 266.000], ["M9", 336.160, 254.000], ["M9", 336.160, 260.000], ["M9", 336.160, 266.000], ["M9", 384.160, 254.000], ["M9", 384.160, 260.000], ["M9", 384.160, 266.000], ["M9", 376.160, 254.000], ["M9", 376.160, 260.000], ["M9", 376.160, 266.000], ["M9", 424.160, 254.000], ["M9", 424.160, 260.000], ["M9", 424.160, 266.000], ["M9", 416.160, 254.000], ["M9", 416.160, 260.000], ["M9", 416.160, 266.000], ["M9", 464.160, 254.000], ["M9", 464.160, 260.000], ["M9", 464.160, 266.000], ["M9", 456.160, 254.000], ["M9", 456.160, 260.000], ["M9", 456.160, 266.000], ["M9", 504.160, 254.000], ["M9", 504.160, 260.000], ["M9", 504.160, 266.000], ["M9", 496.160, 254.000], ["M9", 496.160, 260.000], ["M9", 496.160, 266.000], ["M9", 544.160, 254.000], ["M9", 544.160, 260.000], ["M9", 544.160, 266.000], ["M9", 536.160, 254.000], ["M9", 536.160, 260.000], ["M9", 536.160, 266.000], ["M9", 584.160, 254.000], ["M9", 584.160, 260.000], ["M9", 584.160, 266.000], ["M9", 576.160, 254.000], ["M9", 576.160, 260.000], ["M9", 576.160, 266.000], ["M9", 24.160, 294.000], ["M9", 24.160, 300.000], ["M9", 24.160, 306.000], ["M9", 16.160, 294.000], ["M9", 16.160, 300.000], ["M9", 16.160, 306.000], ["M9", 64.160, 294.000], ["M9", 64.160, 300.000], ["M9", 64.160, 306.000], ["M9", 56.160, 294.000], ["M9", 56.160, 300.000], ["M9", 56.160, 306.000], ["M9", 104.160, 294.000], ["M9", 104.160, 300.000], ["M9", 104.160, 306.000], ["M9", 96.160, 294.000], ["M9", 96.160, 300.000], ["M9", 96.160, 306.000], ["M9", 144.160, 294.000], ["M9", 144.160, 300.000], ["M9", 144.160, 306.000], ["M9", 136.160, 294.000], ["M9", 136.160, 300.000], ["M9", 136.160, 306.000], ["M9", 184.160, 294.000], ["M9", 184.160, 300.000], ["M9", 184.160, 306.000], ["M9", 176.160, 294.000], ["M9", 176.160, 300.000], ["M9", 176.160, 306.000], ["M9", 224.160, 294.000], ["M9", 224.160, 300.000], ["M9", 224.160, 306.000], ["M9", 216.160, 294.000], ["M9", 216.160, 300.000], ["M9", 216.160, 306.000], ["M9", 264.160, 294.000], ["M9", 264.160, 300.000], ["M9", 264.160, 306.000], ["M9", 256.160, 294.000], ["M9", 256.160, 300.000], ["M9", 256.160, 306.000], ["M9", 304.160, 294.000], ["M9", 304.160, 300.000], ["M9", 304.160, 306.000], ["M9", 296.160, 294.000], ["M9", 296.160, 300.000], ["M9", 296.160, 306.000], ["M9", 344.160, 294.000], ["M9", 344.160, 300.000], ["M9", 344.160, 306.000], ["M9", 336.160, 294.000], ["M9", 336.160, 300.000], ["M9", 336.160, 306.000], ["M9", 384.160, 294.000], ["M9", 384.160, 300.000], ["M9", 384.160, 306.000], ["M9", 376.160, 294.000], ["M9", 376.160, 300.000], ["M9", 376.160, 306.000], ["M9", 424.160, 294.000], ["M9", 424.160, 300.000], ["M9", 424.160, 306.000], ["M9", 416.160, 294.000], ["M9", 416.160, 300.000], ["M9", 416.160, 306.000], ["M9", 464.160, 294.000], ["M9", 464.160, 300.000], ["M9", 464.160, 306.000], ["M9", 456.160, 294.000], ["M9", 456.160, 300.000], ["M9", 456.160, 306.000], ["M9", 504.160, 294.000], ["M9", 504.160, 300.000], ["M9", 504.160, 306.000], ["M9", 496.160, 294.000], ["M9", 496.160, 300.000], ["M9", 496.160, 306.000], ["M9", 544.160, 294.000], ["M9", 544.160, 300.000], ["M9", 544.160, 306.000], ["M9", 536.160, 294.000], ["M9", 536.160, 300.000], ["M9", 536.160, 306.000], ["M9", 584.160, 294.000], ["M9", 584.160, 300.000], ["M9", 584.160, 306.000], ["M9", 576.160, 294.000], ["M9", 576.160, 300.000], ["M9", 576.160, 306.000]]
sources.VSS = [["M9", 44.160, 34.000], ["M9", 44.160, 40.000], ["M9", 44.160, 46.000], ["M9", 36.160, 34.000], ["M9", 36.160, 40.000], ["M9", 36.160, 46.000], ["M9", 84.160, 34.000], ["M9", 84.160, 40.000], ["M9", 84.160, 46.000], ["M9", 76.160, 34.000], ["M9", 76.160, 40.000], ["M9", 76.160, 46.000], ["M9", 124.160, 34.000], ["M9", 124.160, 40.000], ["M9", 124.160, 46.000], ["M9", 116.160, 34.000], ["M9", 116.160, 40.000], ["M9", 116.160, 46.000], ["M9", 164.160, 34.000], ["M9", 164.160, 40.000], ["M9", 164.160, 46.000], ["M9", 156.160, 34.000], ["M9", 156.160, 40.000], ["M9", 156.160, 46.000], ["M9", 204.160, 34.000], ["M9", 204.160, 40.000], ["M9", 204.160, 46.000], ["M9", 196.160, 34.000], ["M9", 196.160, 40.000], ["M9", 196.160, 46.000], ["M9", 244.160, 34.000], ["M9", 244.160, 40.000], ["M9", 244.160, 46.000], ["M9", 236.160, 34.000], ["M9", 236.160, 40.000], ["M9", 236.160, 46.000], ["M9", 284.160, 34.000], ["M9", 284.160, 40.000], ["M9", 284.160, 46.000], ["M9", 276.160, 34.000], ["M9", 276.160, 40.000], ["M9", 276.160, 46.000], ["M9", 324.160, 34.000], ["M9", 324.160, 40.000], ["M9", 324.160, 46.000], ["M9", 316.160, 34.000], ["M9", 316.160, 40.000], ["M9", 316.160, 46.000], ["M9", 364.160, 34.000], ["M9", 364.160, 40.000], ["M9", 364.160, 46.000], ["M9", 356.160, 34.000], ["M9", 356.160, 40.000], ["M9", 356.160, 46.000], ["M9", 404.160, 34.000], ["M9", 404.160, 40.000], ["M9", 404.160, 46.000], ["M9", 396.160, 34.000], ["M9", 396.160, 40.000], ["M9", 396.160, 46.000], ["M9", 444.160, 34.000], ["M9", 444.160, 40.000], ["M9", 444.160, 46.000], ["M9", 436.160, 34.000], ["M9", 436.160, 40.000], ["M9", 436.160, 46.000], ["M9", 484.160, 34.000], ["M9", 484.160, 40.000], ["M9", 484.160, 46.000], ["M9", 476.160, 34.000], ["M9", 476.160, 40.000], ["M9", 476.160, 46.000], ["M9", 524.160, 34.000], ["M9", 524.160, 40.000], ["M9", 524.160, 46.000], ["M9", 516.160, 34.000], ["M9", 516.160, 40.000], ["M9", 516.160, 46.000], ["M9", 564.160, 34.000], ["M9", 564.160, 40.000], ["M9", 564.160, 46.000], ["M9", 556.160, 34.000], ["M9", 556.160, 40.000], ["M9", 556.160, 46.000], ["M9", 44.160, 74.000], ["M9", 44.160, 80.000], ["M9", 44.160, 86.000], ["M9", 36.160, 74.000], ["M9", 36.160, 80.000], ["M9", 36.160, 86.000], ["M9", 84.160, 74.000], ["M9", 84.160, 80.000], ["M9", 84.160, 86.000], ["M9", 76.160, 74.000], ["M9", 76.160, 80.000], ["M9", 76.160, 86.000], ["M9", 124.160, 74.000], ["M9", 124.160, 80.000], ["M9", 124.160, 86.000], ["M9", 116.160, 74.000], ["M9", 116.160, 80.000], ["M9", 116.160, 86.000], ["M9", 164.160, 74.000], ["M9", 164.160, 80.000], ["M9", 164.160, 86.000], ["M9", 156.160, 74.000], ["M9", 156.160, 80.000], ["M9", 156.160, 86.000], ["M9", 204.160, 74.000], ["M9", 204.160, 80.000], ["M9", 204.160, 86.000], ["M9", 196.160, 74.000], ["M9", 196.160, 80.000], ["M9", 196.160, 86.000], ["M9", 244.160, 74.000], ["M9", 244.160, 80.000], ["M9", 244.160, 86.000], ["M9", 236.160, 74.000], ["M9", 236.160, 80.000], ["M9", 236.160, 86.000], ["M9", 284.160, 74.000], ["M9", 284.160, 80.000], ["M9", 284.160, 86.000], ["M9", 276.160, 74.000], ["M9", 276.160, 80.000], ["M9", 276.160, 86.000], ["M9", 324.160, 74.000], ["M9", 324.160, 80.000], ["M9", 324.160, 86.000], ["M9", 316.160, 74.000], ["M9", 316.160, 80.000], ["M9", 316.160, 86.000], ["M9", 364.160, 74.000], ["M9", 364.160, 80.000], ["M9", 364.160, 86.000], ["M9", 356.160, 74.000], ["M9", 356.160, 80.000], ["M9", 356.160, 86.000], ["M9", 404.160, 74.000], ["M9", 404.160, 80.000], ["M9", 404.160, 86.000], ["M9", 396.160, 74.000], ["M9", 396.160, 80.000], ["M9", 396.160, 86.000], ["M9", 444.160, 74.000], ["M9", 444.160, 80.000], ["M9", 444.160, 86.000], ["M9", 436.160, 74.000], ["M9", 436.160, 80.000], ["M9", 436.160, 86.000], ["M9", 484.160, 74.000], ["M9", 484.160, 80.000], ["M9", 484.160, 86.000], ["M9", 476.160, 74.000], ["M9", 476.160, 80.000], ["M9", 476.160, 86.000], ["M9", 524.160, 74.000], ["M9", 524.160, 80.000], ["M9", 524.160, 86.000], ["M9", 516.160, 74.000], ["M9", 516.160, 80.000], ["M9", 516.160, 86.000], ["M9", 564.160, 74.000], ["M9", 564.160, 80.000], ["M9", 564.160, 86.000], ["M9", 556.160, 74.000], ["M9", 556.160, 80.000], ["M9", 556.160, 86.000], ["M9", 44.160, 114.000], ["M9", 44.160, 120.000], ["M9", 44.160, 126.000], ["M9", 36.160, 114.000], ["M9", 36.160, 120.000], ["M9", 36.160, 126.000], ["M9", 84.160, 114.000], ["M9", 84.160, 120.000], ["M9", 84.160, 126.000], ["M9", 76.160, 114.000], ["M9", 76.160, 120.000], ["M9", 76.160, 126.000], ["M9", 124.160, 114.000], ["M9", 124.160, 120.000], ["M9", 124.160, 126.000], ["M9", 116.160, 114.000], ["M9", 116.160, 120.000], ["M9", 116.160, 126.000], ["M9", 164.160, 114.000], ["M9", 164.160, 120.000], ["M9", 164.160, 126.000], ["M9", 156.160, 114.000], ["M9", 156.160, 120.000], ["M9", 156.160, 126.000], ["M9", 204.160, 114.000], ["M9", 204.160, 120.000], ["M9", 204.160, 126.000], ["M9", 196.160, 114.000], ["M9", 196.160, 120.000], ["M9", 196.160, 126.000], ["M9", 244.160, 114.000], ["M9", 244.160, 120.000], ["M9", 244.160, 126.000], ["M9", 236.160, 114.000], ["M9", 236.160, 120.000], ["M9", 236.160, 126.000], ["M9", 284.160, 114.000], ["M9", 284.160, 120.000], ["M9", 284.160, 126.000], ["M9", 276.160, 114.000], ["M9", 276.160, 120.000], ["M9", 276.160, 126.000], ["M9", 324.160, 114.000], ["M9", 324.160, 120.000], ["M9", 324.160, 126.000], ["M9", 316.160, 114.000], ["M9", 316.160, 120.000], ["M9", 316.160, 126.000], ["M9", 364.160, 114.000], ["M9", 364.160, 120.000], ["M9", 364.160, 126.000], ["M9", 356.160, 114.000], ["M9", 356.160, 120.000], ["M9", 356.160, 126.000], ["M9", 404.160, 114.000], ["M9", 404.160, 120.000], ["M9", 404.160, 126.000], ["M9", 396.160, 114.000], ["M9", 396.160, 120.000], ["M9", 396.160, 126.000], ["M9", 444.160, 114.000], ["M9", 444.160, 120.000], ["M9", 444.160, 126.000], ["M9", 436.160, 114.000], ["M9", 436.160, 120.000], ["M9", 436.160, 126.000], ["M9", 484.160, 114.000], ["M9", 484.160, 120.000], ["M9", 484.160, 126.000], ["M9", 476.160, 114.000], ["M9", 476.160, 120.000], ["M9", 476.160, 126.000], ["M9", 524.160, 114.000], ["M9", 524.160, 120.000], ["M9", 524.160, 126.000], ["M9", 516.160, 114.000], ["M9", 516.160, 120.000], ["M9", 516.160, 126.000], ["M9", 564.160, 114.000], ["M9", 564.160, 120.000], ["M9", 564.160, 126.000], ["M9", 556.160, 114.000], ["M9", 556.160, 120.000], ["M9", 556.160, 126.000], ["M9", 44.160, 154.000], ["M9", 44.160, 160.000], ["M9", 44.160, 166.000], ["M9", 36.160, 154.000], ["M9", 36.160, 160.000], ["M9", 36.160, 166.000], ["M9", 84.160, 154.000], ["M9", 84.160, 160.000], ["M9", 84.160, 166.000], ["M9", 76.160, 154.000], ["M9", 76.160, 160.000], ["M9", 76.160, 166.000], ["M9", 124.160, 154.000], ["M9", 124.160, 160.000], ["M9", 124.160, 166.000], ["M9", 116.160, 154.000], ["M9", 116.160, 160.000], ["M9", 116.160, 166.000], ["M9", 164.160, 154.000], ["M9", 164.160, 160.000], ["M9", 164.160, 166.000], ["M9", 156.160, 154.000], ["M9", 156.160, 160.000], ["M9", 156.160, 166.000], ["M9", 204.160, 154.000], ["M9", 204.160, 160.000], ["M9", 204.160, 166.000], ["M9", 196.160, 154.000], ["M9", 196.160, 160.000], ["M9", 196.160, 166.000], ["M9", 244.160, 154.000], ["M9", 244.160, 160.000], ["M9", 244.160, 166.000], ["M9", 236.160, 154.000], ["M9", 236.160, 160.000], ["M9", 236.160, 166.000], ["M9", 284.160, 154.000], ["M9", 284.160, 160.000], ["M9", 284.160, 166.000], ["M9", 276.160, 154.000], ["M9", 276.160, 160.000], ["M9", 276.160, 166.000], ["M9", 324.160, 154.000], ["M9", 324.160, 160.000], ["M9", 324.160, 166.000], ["M9", 316.160, 154.000], ["M9", 316.160, 160.000], ["M9", 316.160, 166.000], ["M9", 364.160, 154.000], ["M9", 364.160, 160.000], ["M9", 364.160, 166.000], ["M9", 356.160, 154.000], ["M9", 356.160, 160.000], ["M9", 356.160, 166.000], ["M9", 404.160, 154.000], ["M9", 404.160, 160.000], ["M9", 404.160, 166.000], ["M9", 396.160, 154.000], ["M9", 396.160, 160.000], ["M9", 396.160, 166.000], ["M9", 444.160, 154.000], ["M9", 444.160, 160.000], ["M9", 444.160, 166.000], ["M9", 436.160, 154.000], ["M9", 436.160, 160.000], ["M9", 436.160, 166.000], ["M9", 484.160, 154.000], ["M9", 484.160, 160.000], ["M9", 484.160, 166.000], ["M9", 476.160, 154.000], ["M9", 476.160, 160.000], ["M9", 476.160, 166.000], ["M9", 524.160, 154.000], ["M9", 524.160, 160.000], ["M9", 524.160, 166.000], ["M9", 516.160, 154.000], ["M9", 516.160, 160.000], ["M9", 516.160, 166.000], ["M9", 564.160, 154.000], ["M9", 564.160, 160.000], ["M9", 564.160, 166.000], ["M9", 556.160, 154.000], ["M9", 556.160, 160.000], ["M9", 556.160, 166.000], ["M9", 44.160, 194.000], ["M9", 44.160, 200.000], ["M9", 44.160, 206.000], ["M9", 36.160, 194.000], ["M9", 36.160, 200.000], ["M9", 36.160, 206.000], ["M9", 84.160, 194.000], ["M9", 84.160, 200.000], ["M9", 84.160, 206.000], ["M9", 76.160, 194.000], ["M9", 76.160, 200.000], ["M9", 76.160, 206.000], ["M9", 124.160, 194.000], ["M9", 124.160, 200.000], ["M9", 124.160, 206.000], ["M9", 116.160, 194.000], ["M9", 116.160, 200.000], ["M9", 116.160, 206.000], ["M9", 164.160, 194.000], ["M9", 164.160, 200.000], ["M9", 164.160, 206.000], ["M9", 156.160, 194.000], ["M9", 156.160, 200.000], ["M9", 156.160, 206.000], ["M9", 204.160, 194.000], ["M9", 204.160, 200.000], ["M9", 204.160, 206.000], ["M9", 196.160, 194.000], ["M9", 196.160, 200.000], ["M9", 196.160, 206.000], ["M9", 244.160, 194.000], ["M9", 244.160, 200.000], ["M9", 244.160, 206.000], ["M9", 236.160, 194.000], ["M9", 236.160, 200.000], ["M9", 236.160, 206.000], ["M9", 284.160, 194.000], ["M9", 284.160, 200.000], ["M9", 284.160, 206.000], ["M9", 276.160, 194.000], ["M9", 276.160, 200.000], ["M9", 276.160, 206.000], ["M9", 324.160, 194.000], ["M9", 324.160, 200.000], ["M9", 324.160, 206.000], ["M9", 316.160, 194.000], ["M9", 316.160, 200.000], ["M9", 316.160, 206.000], ["M9", 364.160, 194.000], ["M9", 364.160, 200.000], ["M9", 364.160, 206.000], ["M9", 356.160, 194.000], ["M9", 356.160, 200.000], ["M9", 356.160, 206.000], ["M9", 404.160, 194.000], ["M9", 404.160, 200.000], ["M9", 404.160, 206.000], ["M9", 396.160, 194.000], ["M9", 396.160, 200.000], ["M9", 396.160, 206.000], ["M9", 444.160, 194.000], ["M9", 444.160, 200.000], ["M9", 444.160, 206.000], ["M9", 436.160, 194.000], ["M9", 436.160, 200.000], ["M9", 436.160, 206.000], ["M9", 484.160, 194.000], ["M9", 484.160, 200.000], ["M9", 484.160, 206.000], ["M9", 476.160, 194.000], ["M9", 476.160, 200.000], ["M9", 476.160, 206.000], ["M9", 524.160, 194.000], ["M9", 524.160, 200.000], ["M9", 524.160, 206.000], ["M9", 516.160, 194.000], ["M9", 516.160, 200.000], ["M9", 516.160, 206.000], ["M9", 564.160, 194.000], ["M9", 564.160, 200.000], ["M9", 564.160, 206.000], ["M9", 556.160, 194.000], ["M9", 556.160, 200.000], ["M9", 556.160, 206.000], ["M9", 44.160, 234.000], ["M9", 44.160, 240.000], ["M9", 44.160, 246.000], ["M9", 36.160, 234.000], ["M9", 36.160, 240.000], ["M9", 36.160, 246.000], ["M9", 84.160, 234.000], ["M9", 84.160, 240.000], ["M9", 84.160, 246.000], ["M9", 76.160, 234.000], ["M9", 76.160, 240.000], ["M9", 76.160, 246.000], ["M9", 124.160, 234.000], ["M9", 124.160, 240.000], ["M9", 124.160, 246.000], ["M9", 116.160, 234.000], ["M9", 116.160, 240.000], ["M9", 116.160, 246.000], ["M9", 164.160, 234.000], ["M9", 164.160, 240.000], ["M9", 164.160, 246.000], ["M9", 156.160, 234.000], ["M9", 156.160, 240.000], ["M9", 156.160, 246.000], ["M9", 204.160, 234.000], ["M9", 204.160, 240.000], ["M9", 204.160, 246.000], ["M9", 196.160, 234.000], ["M9", 196.160, 240.000], ["M9", 196.160, 246.000], ["M9", 244.160, 234.000], ["M9", 244.160, 240.000], ["M9", 244.160, 246.000], ["M9", 236.160, 234.000], ["M9", 236.160, 240.000], ["M9", 236.160, 246.000], ["M9", 284.160, 234.000], ["M9", 284.160, 240.000], ["M9", 284.160, 246.000], ["M9", 276.160, 234.000], ["M9", 276.160, 240.000], ["M9", 276.160, 246.000], ["M9", 324.160, 234.000], ["M9", 324.160, 240.000], ["M9", 324.160, 246.000], ["M9", 316.160, 234.000], ["M9", 316.160, 240.000], ["M9", 316.160, 246.000], ["M9", 364.160, 234.000], ["M9", 364.160, 240.000], ["M9", 364.160, 246.000], ["M9", 356.160, 234.000], ["M9", 356.160, 240.000], ["M9", 356.160, 246.000], ["M9", 404.160, 234.000], ["M9", 404.160, 240.000], ["M9", 404.160, 246.000], ["M9", 396.160, 234.000], ["M9", 396.160, 240.000], ["M9", 396.160, 246.000], ["M9", 444.160, 234.000], ["M9", 444.160, 240.000], ["M9", 444.160, 246.000], ["M9", 436.160, 234.000], ["M9", 436.160, 240.000], ["M9", 436.160, 246.000], ["M9", 484.160, 234.000], ["M9", 484.160, 240.000], ["M9", 484.160, 246.000], ["M9", 476.160, 234.000], ["M9", 476.160, 240.000], ["M9", 476.160, 246.000], ["M9", 524.160, 234.000], ["M9", 524.160, 240.000], ["M9", 524.160, 246.000], ["M9", 516.160, 234.000], ["M9", 516.160, 240.000], ["M9", 516.160, 246.000], ["M9", 564.160, 234.000], ["M9", 564.160, 240.000], ["M9", 564.160, 246.000], ["M9", 556.160, 234.000], ["M9", 556.160, 240.000], ["M9", 556.160, 246.000], ["M9", 44.160, 274.000], ["M9", 44.160, 280.000], ["M9", 44.160, 286.000], ["M9", 36.160, 274.000], ["M9", 36.160, 280.000], ["M9", 36.160, 286.000], ["M9", 84.160, 274.000], ["M9", 84.160, 280.000], ["M9", 84.160, 286.000], ["M9", 76.160, 274.000], ["M9", 76.160, 280.000], ["M9", 76.160, 286.000], ["M9", 124.160, 274.000], ["M9", 124.160, 280.000], ["M9", 124.160, 286.000], ["M9", 116.160, 274.000], ["M9", 116.160, 280.000], ["M9", 116.160, 286.000], ["M9", 164.160, 274.000], ["M9", 164.160, 280.000], ["M9", 164.160, 286.000], ["M9", 156.160, 274.000], ["M9", 156.160, 280.000], ["M9", 156.160, 286.000], ["M9", 204.160, 274.000], ["M9", 204.160, 280.000], ["M9", 204.160, 286.000], ["M9", 196.160, 274.000], ["M9", 196.160, 280.000], ["M9", 196.160, 286.000], ["M9", 244.160, 274.000], ["M9", 244.160, 280.000], ["M9", 244.160, 286.000], ["M9", 236.160, 274.000], ["M9", 236.160, 280.000], ["M9", 236.160, 286.000], ["M9", 284.160, 274.000], ["M9", 284.160, 280.000], ["M9", 284.160, 286.000], ["M9", 276.160, 274.000], ["M9", 276.160, 280.000], ["M9", 276.160, 286.000], ["M9", 324.160, 274.000], ["M9", 324.160, 280.000], ["M9", 324.160, 286.000], ["M9", 316.160, 274.000], ["M9", 316.160, 280.000], ["M9", 316.160, 286.000], ["M9", 364.160, 274.000], ["M9", 364.160, 280.000], ["M9", 364.160, 286.000], ["M9", 356.160, 274.000], ["M9", 356.160, 280.000], ["M9", 356.160, 286.000], ["M9", 404.160, 274.000], ["M9", 404.160, 280.000], ["M9", 404.160, 286.000], ["M9", 396.160, 274.000], ["M9", 396.160, 280.000], ["M9", 396.160, 286.000], ["M9", 444.160, 274.000], ["M9", 444.160, 280.000], ["M9", 444.160, 286.000], ["M9", 436.160, 274.000], ["M9", 436.160, 280.000], ["M9", 436.160, 286.000], ["M9", 484.160, 274.000], ["M9", 484.160, 280.000], ["M9", 484.160, 286.000], ["M9", 476.160, 274.000], ["M9", 476.160, 280.000], ["M9", 476.160, 286.000], ["M9", 524.160, 274.000], ["M9", 524.160, 280.000], ["M9", 524.160, 286.000], ["M9", 516.160, 274.000], ["M9", 516.160, 280.000], ["M9", 516.160, 286.000], ["M9", 564.160, 274.000], ["M9", 564.160, 280.000], ["M9", 564.160, 286.000], ["M9", 556.160, 274.000], ["M9", 556.160, 280.000], ["M9", 556.160, 286.000], ["M9", 44.160, 314.000], ["M9", 44.160, 320.000], ["M9", 36.160, 314.000], ["M9", 36.160, 320.000], ["M9", 84.160, 314.000], ["M9", 84.160, 320.000], ["M9", 76.160, 314.000], ["M9", 76.160, 320.000], ["M9", 124.160, 314.000], ["M9", 124.160, 320.000], ["M9", 116.160, 314.000], ["M9", 116.160, 320.000], ["M9", 164.160, 314.000], ["M9", 164.160, 320.000], ["M9", 156.160, 314.000], ["M9", 156.160, 320.000], ["M9", 204.160, 314.000], ["M9", 204.160, 320.000], ["M9", 196.160, 314.000], ["M9", 196.160, 320.000], ["M9", 244.160, 314.000], ["M9", 244.160, 320.000], ["M9", 236.160, 314.000], ["M9", 236.160, 320.000], ["M9", 284.160, 314.000], ["M9", 284.160, 320.000], ["M9", 276.160, 314.000], ["M9", 276.160, 320.000], ["M9", 324.160, 314.000], ["M9", 324.160, 320.000], ["M9", 316.160, 314.000], ["M9", 316.160, 320.000], ["M9", 364.160, 314.000], ["M9", 364.160, 320.000], ["M9", 356.160, 314.000], ["M9", 356.160, 320.000], ["M9", 404.160, 314.000], ["M9", 404.160, 320.000], ["M9", 396.160, 314.000], ["M9", 396.160, 320.000], ["M9", 444.160, 314.000], ["M9", 444.160, 320.000], ["M9", 436.160, 314.000], ["M9", 436.160, 320.000], ["M9", 484.160, 314.000], ["M9", 484.160, 320.000], ["M9", 476.160, 314.000], ["M9", 476.160, 320.000], ["M9", 524.160, 314.000], ["M9", 524.160, 320.000], ["M9", 516.160, 314.000], ["M9", 516.160, 320.000], ["M9", 564.160, 314.000], ["M9", 564.160, 320.000], ["M9", 556.160, 314.000], ["M9", 556.160, 320.000]]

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
sdc = ["constraints/mcf_lp.func.sdc"]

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
lef = "$layouts/mcf_slice/abstract/mcf_slice.lef"
gds = "$layouts/mcf_slice/results/asap7/mcf_slice/base/6_final.gds"
lib = { slow = "$layouts/mcf_slice/abstract/mcf_slice_ss.lib", typical = "$layouts/mcf_slice/abstract/mcf_slice_tt.lib", fast = "$layouts/mcf_slice/abstract/mcf_slice_ff.lib" }
report = "build/signoff/mcf_slice_lp/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The register port's write data carries bits that no register defines; writes ignore them.
[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
         "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
         "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the interface defines no register bits at 7:6 and 31:16, so a write ignores them"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack", "u_regs.cross_req"]
reason = "the request and acknowledge levels of the register handshake cross through two-flop synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.meta", "u_reg_reset_sync.rst_sync_n"]
reason = "the register reset pin is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.rst_sync_n"]
reason = "the core reset pin is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reg_reset_sync.rst_sync_n"]
reason = "the register reset resets the core side of the handshake through a synchronizer of its own in clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_upper", "u_regs.hold_lower", "u_regs.hold_addr", "u_regs.hold_write"]
reason = "address, write data and access kind are held while the request is up, and the core side takes them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regs.reg_rdata"]
reason = "read data is held while the acknowledge is up, and the register side captures it only behind the synchronized acknowledge"
