#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

import klayout.db as kdb

# The DRC check writes one clipped GDS a window and names no window. Its place is taken from the
# clipped M5 shapes (upright, so their x span is the window's) and M6 shapes (across, so their y span).
M5 = (50, 0)
M6 = (60, 0)


def window_box(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    spans = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        spans[(info.layer, info.datatype)] = top.dbbox_per_layer(index)
    if M5 not in spans or M6 not in spans or spans[M5].empty() or spans[M6].empty():
        raise ValueError(f"{path}: no M5 or M6 shapes to place the window by")
    return [round(spans[M5].left, 2), round(spans[M6].bottom, 2), round(spans[M5].right, 2), round(spans[M6].top, 2)]


def main():
    parser = argparse.ArgumentParser(description="Windows that DRC runs of one layout checked, and how many are distinct.")
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="sign-off output folders of the DRC runs")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--changed", type=pathlib.Path,
                        help="the ECO's wire comparison: which of its changed windows each draw checked")
    args = parser.parse_args()

    draws = {}
    for run in args.runs:
        report = json.loads((run / "report.json").read_text())
        check = report.get("checks", {}).get("drc")
        if check is None:
            sys.exit(f"drc windows: {run} has no drc check")
        windows = sorted((run / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
        if not windows:
            sys.exit(f"drc windows: {run}/drc holds no window")
        draws[run.name] = {"status": check.get("status"), "windows": [window_box(path) for path in windows]}

    distinct = sorted({tuple(box) for draw in draws.values() for box in draw["windows"]})
    for name, draw in draws.items():
        print(f"drc windows: {name}: {draw['status']}, {len(draw['windows'])} windows")
    print(f"drc windows: {len(distinct)} distinct windows in {len(draws)} draws")
    result = {"draws": draws, "distinct": len(distinct)}

    # A window's grid place is that of its centre, since the clipped shapes reach a little past it.
    if args.changed:
        wires = json.loads(args.changed.read_text())
        pitch_x, pitch_y = wires["windows"]["pitch_um"]
        checked = {}
        for name, draw in draws.items():
            for left, bottom, right, top in draw["windows"]:
                place = (int((left + right) / 2 // pitch_x), int((bottom + top) / 2 // pitch_y))
                checked.setdefault(place, []).append(name)
        changed = [(window["column"], window["row"]) for window in wires["windows_changed"]]
        result["changed"] = [{"column": column, "row": row, "checked_by": sorted(set(checked.get((column, row), [])))}
                             for column, row in changed]
        for entry in result["changed"]:
            print(f"changed window {entry['column']},{entry['row']}: "
                  f"{', '.join(entry['checked_by']) if entry['checked_by'] else 'not checked'}")
        done = sum(1 for entry in result["changed"] if entry["checked_by"])
        print(f"drc windows: {done} of the {len(changed)} changed windows checked")
    args.out.write_text(json.dumps(result, indent=1) + "\n")


if __name__ == "__main__":
    main()
