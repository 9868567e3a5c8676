#!/usr/bin/env python3
import argparse
import pathlib
import sys

from measure_common import MEASURE, ROOT, SIGNOFF, finish, read_report, report_figure, run

sys.path.insert(0, str(ROOT))
from model.mcf_model import LATENCY  # noqa: E402


def measure(args):
    report = read_report(args.report)
    latency = report_figure(report, args.report, "bench", "bench_latency_cycles")
    least = report_figure(report, args.report, "bench", "bench_min_latency_cycles")
    most = report_figure(report, args.report, "bench", "bench_max_latency_cycles")

    # Every continuous run must give exactly D, so the spread over runs counts as well as the figure.
    passed = least == most == latency == LATENCY
    text = (f"latency {latency:.0f} cycles ({least:.0f} to {most:.0f} over the runs), "
            f"D = {LATENCY} cycles exactly")
    figures = {"latency_cycles": latency, "min_latency_cycles": least, "max_latency_cycles": most,
               "limit_cycles": LATENCY}
    return finish("latency", passed, text, figures, [args.report], args.out)


def main():
    parser = argparse.ArgumentParser(description="Holds the bench's latency to D of the reference model.")
    parser.add_argument("--report", type=pathlib.Path, default=SIGNOFF / "mcf" / "report.json")
    parser.add_argument("--out", type=pathlib.Path, default=MEASURE / "latency.json")
    return run("latency", measure, parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
