#!/usr/bin/env python3
import argparse
import collections
import json
import math
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Nets whose wires differ between two routed DEFs of one layout, "
                                             "the layers they differ on and the DRC windows they touch.")
parser.add_argument("start", type=pathlib.Path, help="DEF of the start")
parser.add_argument("final", type=pathlib.Path, help="DEF after the ECO")
parser.add_argument("--predicted", type=pathlib.Path, required=True, help="summary of the spare script")
parser.add_argument("--window", type=float, default=10.0, help="the DRC check's largest window in um")
parser.add_argument("--out", type=pathlib.Path, required=True)
parser.add_argument("--clocks-held", action="store_true", help="stop if a clock net of the start was rerouted")
parser.add_argument("--frozen", nargs="+", default=[], metavar="LAYER",
                    help="layers that must not change, and no cell may be added, removed or moved either")
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco wires: {message}")


# A cell is kept by its master and placement, a net by its lines after the first. Clock nets are
# those of type CLOCK.
def read_nets(path):
    if not path.is_file():
        fail(f"no file at {path}")
    nets = {}
    clocks = set()
    cells = {}
    units = None
    name = None
    section = None
    for line in path.read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die.extend(int(value) for value in re.findall(r"-?\d+", line))
        elif line.startswith(("COMPONENTS ", "NETS ")):
            section = line.split()[0]
        elif line.startswith("END NETS"):
            break
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
            if match:
                cells[match.group(1).replace("\\", "")] = (match.group(2), match.group(3).split(";")[0].strip())
        elif section == "NETS":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                nets[name] = []
            elif name is not None:
                nets[name].append(line)
            if name is not None and "+ USE CLOCK" in line:
                clocks.add(name)
    if units is None or not nets:
        fail(f"no units or nets in {path}")
    return units, nets, clocks, cells


# A routing statement is a layer, an optional width, points and an optional via. A statement is
# kept as written, so any change of a point, a width or a via counts.
def statements(lines):
    text = " ".join(lines)
    start = text.find("+ ROUTED")
    if start < 0:
        return []
    text = re.split(r"\+ (?:SOURCE|USE|WEIGHT|PROPERTY)\b", text[start + 8:])[0]
    return [" ".join(part.replace(";", "").split()) for part in re.split(r"\bNEW\b", text) if part.strip()]


def layers_of(statement):
    words = statement.split()
    found = {words[0]}
    via = re.search(r"\)\s+(\w*VIA(\d)(\d)\w*)", statement)
    if via:
        found.add(f"V{via.group(2)}")
    return found


# Points may repeat the last coordinate as '*', and a RECT patch is given relative to the last point.
def points(statement, units):
    found = []
    last = None
    for rect, body in re.findall(r"(RECT\s*)?\(([^)]*)\)", statement):
        values = body.split()
        if rect and last is not None and len(values) == 4:
            found.append((last[0] + int(values[0]), last[1] + int(values[1])))
            found.append((last[0] + int(values[2]), last[1] + int(values[3])))
            continue
        if len(values) < 2:
            continue
        x = last[0] if values[0] == "*" and last else int(values[0])
        y = last[1] if values[1] == "*" and last else int(values[1])
        last = (x, y)
        found.append(last)
    return [(x / units, y / units) for x, y in found]


die = []
units, start, clocks, start_cells = read_nets(args.start)
_, final, _, final_cells = read_nets(args.final)
predicted = set(json.loads(args.predicted.read_text())["nets"])
missing = sorted(set(start) - set(final))
if missing:
    fail(f"{len(missing)} nets of the start are gone, first {missing[0]}")

# The DRC check cuts the die into equal windows of at most the given size, so a window's index
# follows from the die's size.
width = (die[2] - die[0]) / units
height = (die[3] - die[1]) / units
columns = math.ceil(width / args.window)
rows = math.ceil(height / args.window)
pitch = (width / columns, height / rows)


def window_span(low, high, axis, count):
    first = min(count - 1, max(0, int(low // pitch[axis])))
    last = min(count - 1, max(0, int(high // pitch[axis])))
    return range(first, last + 1)


rerouted = []
layers = collections.defaultdict(set)
windows = set()
for name, lines in final.items():
    before = collections.Counter(statements(start.get(name, [])))
    after = collections.Counter(statements(lines))
    if before == after:
        continue
    rerouted.append(name)
    for statement in (before - after) + (after - before):
        for layer in layers_of(statement):
            layers[layer].add(name)
        corners = points(statement, units)
        xs = [x for x, y in corners]
        ys = [y for x, y in corners]
        for column in window_span(min(xs), max(xs), 0, columns):
            for row in window_span(min(ys), max(ys), 1, rows):
                windows.add((column, row))

neighbours = sorted(set(rerouted) - predicted)
unrouted = sorted(predicted - set(rerouted))
clocks_rerouted = sorted(clocks & set(rerouted))
kept = set(start_cells) & set(final_cells)
cells_moved = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])
cells_resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
report = {
    "nets_rerouted": len(rerouted),
    "rerouted": sorted(rerouted),
    "clock_nets": len(clocks),
    "clock_nets_rerouted": clocks_rerouted,
    "cells_added": len(set(final_cells) - set(start_cells)),
    "cells_removed": len(set(start_cells) - set(final_cells)),
    "cells_moved": len(cells_moved),
    "cells_resized": len(cells_resized),
    "predicted": len(predicted),
    "neighbours_moved": neighbours,
    "predicted_not_changed": unrouted,
    "layers_changed": {layer: len(names) for layer, names in sorted(layers.items())},
    "windows": {"columns": columns, "rows": rows, "pitch_um": [round(value, 4) for value in pitch]},
    "windows_changed": [{"column": column, "row": row,
                         "box_um": [round(column * pitch[0], 2), round(row * pitch[1], 2),
                                    round((column + 1) * pitch[0], 2), round((row + 1) * pitch[1], 2)]}
                        for column, row in sorted(windows)],
}
args.out.write_text(json.dumps(report, indent=1) + "\n")
print(f"eco wires: {len(rerouted)} nets rerouted, {len(rerouted) - len(neighbours)} of the {len(predicted)} "
      f"predicted and {len(neighbours)} neighbours: {' '.join(neighbours)}")
print(f"eco wires: changed on {' '.join(f'{layer} ({count})' for layer, count in report['layers_changed'].items())}")
print(f"eco wires: {len(windows)} of the {columns * rows} DRC windows ({columns} x {rows}) hold a changed wire or via")

# CHECKS
if args.clocks_held:
    print(f"eco wires: rerouted {' '.join(sorted(rerouted))}")
    if not clocks:
        fail(f"no net of type CLOCK in {args.start}, so held clocks can't be judged")
    if clocks_rerouted:
        fail(f"{len(clocks_rerouted)} of the {len(clocks)} clock nets rerouted: {' '.join(clocks_rerouted)}")
    print(f"eco wires: none of the {len(clocks)} clock nets rerouted")
if args.frozen:
    touched = sorted(set(args.frozen) & set(layers))
    if touched:
        fail(f"wires changed on the frozen layers {' '.join(touched)}")
    if not start_cells:
        fail(f"no cells in {args.start}, so the placement can't be judged")
    if report["cells_added"] or report["cells_removed"] or cells_moved or cells_resized:
        fail(f"{report['cells_added']} cells added, {report['cells_removed']} removed, {len(cells_moved)} moved "
             f"and {len(cells_resized)} resized")
    print(f"eco wires: {' '.join(args.frozen)} unchanged, no cell added, removed, moved or resized")
