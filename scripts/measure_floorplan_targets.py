#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

from measure_common import MEASURE, ROOT, SIGNOFF, SLICES, Unmeasured, finish, read_text, run

sys.path.insert(0, str(ROOT / "flow"))
import check_layout  # noqa: E402
import floorplan  # noqa: E402

UTILIZATION = floorplan.SLICE_UTILIZATION
# The outline is kept while the netlist moves within one 4.32 um step of the core height, and one
# step of a 160 um core is 1.4 points of utilization.
TOLERANCE = 0.015
CHANNEL_LIMIT_UM = 12.0
COLUMNS = 4


def rows_box(path):
    """Core box in um from the DEF's rows."""
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text,
                      re.M)
    if not units or len(rows) < 2:
        raise Unmeasured(f"{path}: no units or fewer than two rows")
    scale = float(units.group(1))
    heights = sorted({int(row[1]) for row in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    x0 = min(int(row[0]) for row in rows)
    x1 = max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows)
    return [x0 / scale, heights[0] / scale, x1 / scale, (heights[-1] + pitch) / scale]


def placed(layout, path, master):
    found = [(name, comp) for name, comp in layout["components"].items() if comp["master"] == master]
    loose = [name for name, comp in found if comp["status"] not in ("PLACED", "FIXED")]
    if loose:
        raise Unmeasured(f"{path}: {master} {', '.join(loose[:3])} not placed")
    return found


def measure(args):
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    memory_lefs = sorted(platform.glob("fakeram7_*.lef"))
    for lef in memory_lefs + [args.block_lef]:
        read_text(lef)
    sizes, kinds = check_layout.lef_sizes(memory_lefs + [args.block_lef])

    # SLICE
    read_text(args.block_def)
    block = check_layout.read_def(args.block_def)
    core = rows_box(args.block_def)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    for master in sorted({comp["master"] for comp in block["components"].values()}):
        if kinds.get(master, "").startswith("BLOCK"):
            width, height = sizes[master]
            macro_area += width * height * len(placed(block, args.block_def, master))
    if not macro_area:
        raise Unmeasured(f"{args.block_def}: no memories")
    read_text(args.cells)
    cell_area = floorplan.synthesized_area(args.cells)
    if not cell_area:
        raise Unmeasured(f"{args.cells}: no cell area")
    utilization = (cell_area + macro_area) / core_area

    # TOP
    read_text(args.top_def)
    top = check_layout.read_def(args.top_def)
    slices = placed(top, args.top_def, args.block)
    if len(slices) != SLICES:
        raise Unmeasured(f"{args.top_def}: {len(slices)} instances of {args.block}, want {SLICES}")
    if args.block not in sizes:
        raise Unmeasured(f"{args.block_lef}: no size of {args.block}")
    width, height = sizes[args.block]
    rows = {}
    for name, comp in slices:
        span = width if comp["orient"] in ("R0", "MX", "MY", "R180") else height
        rows.setdefault(round(comp["y"], 3), []).append((comp["x"], comp["x"] + span, name))
    channels = []
    for row in rows.values():
        row.sort()
        channels += [(right[0] - left[1], f"{left[2]} and {right[2]}") for left, right in zip(row, row[1:])]
    want = len(rows) * (COLUMNS - 1)
    if len(rows) != SLICES // COLUMNS or len(channels) != want:
        raise Unmeasured(f"{args.top_def}: slices in {len(rows)} rows with {len(channels)} channels, "
                         f"want {SLICES // COLUMNS} rows of {COLUMNS}")
    widest = max(channels)
    narrowest = min(channels)

    on_target = abs(utilization - args.target) <= TOLERANCE or args.kept_outline
    passed = on_target and widest[0] <= CHANNEL_LIMIT_UM and narrowest[0] >= 0
    judged = "kept 1.0 outline, reported only" if args.kept_outline else f"target {args.target:.0%} +-{TOLERANCE:.1%}"
    text = (f"slice starting utilization {utilization:.1%} ({judged}), "
            f"widest channel {widest[0]:.2f} um between {widest[1]} (limit {CHANNEL_LIMIT_UM:.0f} um), "
            f"narrowest {narrowest[0]:.2f} um")
    figures = {"starting_utilization": utilization,
               "utilization_target": None if args.kept_outline else args.target, "tolerance": TOLERANCE,
               "slice_core_um": core, "slice_cell_area_um2": cell_area, "slice_macro_area_um2": macro_area,
               "widest_channel_um": widest[0], "narrowest_channel_um": narrowest[0],
               "channel_limit_um": CHANNEL_LIMIT_UM, "channels_um": {name: gap for gap, name in channels}}
    inputs = [args.block_def, args.cells, args.top_def, args.block_lef]
    return finish("floorplan_targets", passed, text, figures, inputs, args.out)


def main():
    parser = argparse.ArgumentParser(description="Starting utilization of the slice and channels between slices.")
    parser.add_argument("--block-def", type=pathlib.Path, default=SIGNOFF / "mcf_slice" / "layout" / "final.def")
    parser.add_argument("--cells", type=pathlib.Path, default=ROOT / "build" / "flow" / "mcf_slice" / "synth" / "cells.rpt")
    parser.add_argument("--top-def", type=pathlib.Path, default=SIGNOFF / "mcf" / "layout" / "final.def")
    parser.add_argument("--block-lef", type=pathlib.Path,
                        default=ROOT / "build" / "flow" / "mcf_slice" / "abstract" / "mcf_slice.lef")
    parser.add_argument("--block", default="mcf_slice")
    parser.add_argument("--target", type=float, default=UTILIZATION, help="starting utilization of the slice")
    parser.add_argument("--kept-outline", action="store_true",
                        help="the slice keeps an earlier outline: utilization is reported, not judged")
    parser.add_argument("--out", type=pathlib.Path, default=MEASURE / "floorplan_targets.json")
    return run("floorplan_targets", measure, parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
