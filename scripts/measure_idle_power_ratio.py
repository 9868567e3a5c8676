#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from measure_common import MEASURE, SIGNOFF, SLICES, Unmeasured, finish, read_report, report_figure, run

LIMIT = 0.15
IDLE_RUN = "test=idle"
WORKLOAD_RUN = "test=workload"


def cell_power(path, run_name):
    """Standard-cell power of one level's power run in mW, its total less the macros'."""
    report = read_report(path)
    totals = [item.get("text", "") for item in report["checks"].get("power", {}).get("items", [])
              if item.get("name") == "total"]
    runs = [match.group(1) for match in (re.search(r"on the run (\S+?),", text) for text in totals) if match]
    if runs != [run_name]:
        raise Unmeasured(f"{path}: power comes from the run {', '.join(runs) or 'not named'}, want {run_name}")
    total = report_figure(report, path, "power", "power_mw")
    macros = report_figure(report, path, "power", "macro_power_mw")
    if not 0 <= macros <= total:
        raise Unmeasured(f"{path}: macro power {macros} mW outside 0 to the total {total} mW")
    return total - macros


def measure(args):
    block_idle = cell_power(args.block_idle, IDLE_RUN)
    top_idle = cell_power(args.top_idle, IDLE_RUN)
    block_busy = cell_power(args.block_workload, WORKLOAD_RUN)
    top_busy = cell_power(args.top_workload, WORKLOAD_RUN)

    idle = top_idle + SLICES * block_idle
    busy = top_busy + SLICES * block_busy
    if busy <= 0:
        raise Unmeasured(f"standard-cell power under the workload is {busy} mW")
    ratio = idle / busy
    passed = ratio <= LIMIT
    text = (f"idle {ratio:.1%} of the workload's standard-cell power (limit {LIMIT:.0%}), "
            f"{idle:.2f} mW against {busy:.2f} mW over the top and {SLICES} slices")
    figures = {"idle_power_ratio": ratio, "limit": LIMIT, "idle_cell_mw": idle, "workload_cell_mw": busy,
               "slice_idle_cell_mw": block_idle, "top_idle_cell_mw": top_idle,
               "slice_workload_cell_mw": block_busy, "top_workload_cell_mw": top_busy}
    inputs = [args.block_idle, args.top_idle, args.block_workload, args.top_workload]
    return finish("idle_power_ratio", passed, text, figures, inputs, args.out)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle run over the workload's.")
    parser.add_argument("--block-workload", type=pathlib.Path, default=SIGNOFF / "mcf_slice" / "report.json")
    parser.add_argument("--top-workload", type=pathlib.Path, default=SIGNOFF / "mcf" / "report.json")
    parser.add_argument("--block-idle", type=pathlib.Path, default=MEASURE / "idle" / "mcf_slice" / "report.json")
    parser.add_argument("--top-idle", type=pathlib.Path, default=MEASURE / "idle" / "mcf" / "report.json")
    parser.add_argument("--out", type=pathlib.Path, default=MEASURE / "idle_power_ratio.json")
    return run("idle_power_ratio", measure, parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
