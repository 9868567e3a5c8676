#!/usr/bin/env python3
import argparse
import pathlib
import sys

from measure_common import MEASURE, SIGNOFF, finish, read_report, report_figure, run

# A slice's rails hang from the top's straps, so the two static drops add up at a slice cell.
LIMIT_PCT = 3.0
BLOCK_SHARE_PCT = 0.5
TOP_SHARE_PCT = 2.5


def measure(args):
    block = report_figure(read_report(args.block), args.block, "ir", "ir_drop_pct")
    top = report_figure(read_report(args.top), args.top, "ir", "ir_drop_pct")
    total = block + top

    passed = total <= LIMIT_PCT and block <= BLOCK_SHARE_PCT and top <= TOP_SHARE_PCT
    text = (f"static drop {total:.2f}% (limit {LIMIT_PCT}%), slice {block:.2f}% (share {BLOCK_SHARE_PCT}%), "
            f"top {top:.2f}% (share {TOP_SHARE_PCT}%)")
    figures = {"ir_drop_pct": total, "slice_ir_drop_pct": block, "top_ir_drop_pct": top,
               "limit_pct": LIMIT_PCT, "slice_share_pct": BLOCK_SHARE_PCT, "top_share_pct": TOP_SHARE_PCT}
    return finish("ir_sum", passed, text, figures, [args.block, args.top], args.out)


def main():
    parser = argparse.ArgumentParser(description="Adds the static drop of the slice and the top.")
    parser.add_argument("--block", type=pathlib.Path, default=SIGNOFF / "mcf_slice" / "report.json")
    parser.add_argument("--top", type=pathlib.Path, default=SIGNOFF / "mcf" / "report.json")
    parser.add_argument("--out", type=pathlib.Path, default=MEASURE / "ir_sum.json")
    return run("ir_sum", measure, parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
