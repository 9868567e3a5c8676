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
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco wires: {message}")


def read_nets(path):
    if not path.is_file():
        fail(f"no file at {path}")
    nets = {}
    units = None
    name = None
    inside = False
    for line in path.read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die.extend(int(value) for value in re.findall(r"-?\d+", line))
        elif line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                nets[name] = []
            elif name is not None:
                nets[name].append(line)
    if units is None or not nets:
        fail(f"no units or nets in {path}")
    return units, nets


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
units, start = read_nets(args.start)
_, final = read_nets(args.final)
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
report = {
    "nets_rerouted": len(rerouted),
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
