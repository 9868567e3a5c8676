#!/usr/bin/env python3
"""Splits a static drop along one path from a feed point to a node, by layer and cut layer."""
import argparse
import collections
import csv
import heapq
import pathlib
import re
import sys

# SHEET AND CUT RESISTANCE
# Ohms a square and ohms a cut, as the run's own drop script lists them (its 'ohms' line).
def read_ohms(script):
    for line in script.read_text().splitlines():
        if line.startswith("set ::so::ohms"):
            pairs = re.findall(r'"(\w+)" "([\d.eE+-]+)"', line)
            return {name: float(value) for name, value in pairs}
    raise SystemExit(f"ir_path: no resistance list in {script}")


def read_sources(script):
    points = []
    for line in script.read_text().splitlines():
        if line.startswith("set ::so::sources"):
            for layer, x, y in re.findall(r'\[list "(\w+)" \[list "([\d.]+)" "([\d.]+)"\]\]', line):
                points.append((layer, float(x), float(y), float(x), float(y)))
            for layer, *box in re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', line):
                x0, y0, x1, y1 = (int(value) / 1000 for value in box)
                points.append((layer, x0, y0, x1, y1))
    if not points:
        raise SystemExit(f"ir_path: no feed points in {script}")
    return points


# CUTS AND WIDTHS FROM THE LAYOUT
# Each pair of metals takes the largest via array that the DEF defines for it, and each metal the
# widest supply wire drawn on it. Both are what the straps use, so the split is exact on the
# straps and a little low for the narrow rails and single cuts of the cell rows.
def read_layout(def_file):
    text = def_file.read_text()
    cuts = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for body in (vias.group(1).split(";") if vias else []):
        layers = re.search(r"LAYERS (\w+) \w+ (\w+)", body)
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
        if layers and rowcol:
            pair, count = "".join(sorted(layers.groups())), int(rowcol[1]) * int(rowcol[2])
        else:
            metals = sorted(set(re.findall(r"RECT (M\d)", body)))
            if len(metals) != 2:
                continue
            pair, count = "".join(metals), len(re.findall(r"RECT V\d", body))
        cuts[pair] = max(cuts.get(pair, 0), count)
    widths = {}
    nets = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for layer, width in re.findall(r"(M\d) (\d+) \+ SHAPE", nets.group(1) if nets else ""):
        widths[layer] = max(widths.get(layer, 0.0), int(width) / 1000)
    return cuts, widths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", type=pathlib.Path, help="the run's ir folder")
    parser.add_argument("net")
    parser.add_argument("layer")
    parser.add_argument("x", type=float)
    parser.add_argument("y", type=float)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--width", action="append", default=[], metavar="LAYER=UM",
                        help="width of a layer's supply wires where the DEF gives none (a block's pins)")
    args = parser.parse_args()

    script = args.ir / f"{args.net}.tcl"
    ohms = read_ohms(script)
    sources = read_sources(script)
    cuts, widths = read_layout(args.def_file)
    for item in args.width:
        layer, width = item.split("=")
        widths[layer] = float(width)

    # NETWORK
    graph = collections.defaultdict(list)
    with open(args.ir / f"{args.net}.current.csv") as file:
        rows = csv.reader(file)
        next(rows)
        for row in rows:
            if len(row) != 7:
                raise SystemExit(f"ir_path: can't read the line {row}")
            a = (row[0], round(float(row[1]), 4), round(float(row[2]), 4))
            b = (row[3], round(float(row[4]), 4), round(float(row[5]), 4))
            current = float(row[6])
            if a[0] == b[0]:
                if a[0] not in widths:
                    raise SystemExit(f"ir_path: no width for {a[0]}; give --width {a[0]}=UM")
                length = ((a[1] - b[1]) ** 2 + (a[2] - b[2]) ** 2) ** 0.5
                part, ohm = a[0], ohms[a[0]] * length / widths[a[0]]
            else:
                pair = "".join(sorted((a[0], b[0])))
                cut = f"V{min(int(a[0][1:]), int(b[0][1:]))}"
                if pair not in cuts:
                    raise SystemExit(f"ir_path: the DEF defines no via between {a[0]} and {b[0]}")
                part, ohm = f"{a[0]}-{b[0]}" if a[0] < b[0] else f"{b[0]}-{a[0]}", ohms[cut] / cuts[pair]
            graph[a].append((b, current * ohm, part))
            graph[b].append((a, current * ohm, part))

    # PATH
    # The least sum of |I R| from the node to a feed point equals the drop, since the path that
    # follows the current back to a feed point adds only positive steps.
    def is_source(node):
        return any(node[0] == layer and x0 - 0.5 <= node[1] <= x1 + 0.5 and y0 - 0.5 <= node[2] <= y1 + 0.5
                   for layer, x0, y0, x1, y1 in sources)

    on_layer = [node for node in graph if node[0] == args.layer]
    if not on_layer:
        raise SystemExit(f"ir_path: no node on {args.layer}")
    start = min(on_layer, key=lambda node: abs(node[1] - args.x) + abs(node[2] - args.y))
    drop = {start: 0.0}
    back = {}
    queue = [(0.0, start)]
    end = None
    while queue:
        volts, node = heapq.heappop(queue)
        if volts > drop[node]:
            continue
        if is_source(node):
            end = node
            break
        for other, step, part in graph[node]:
            if volts + step < drop.get(other, float("inf")):
                drop[other] = volts + step
                back[other] = (node, part, step)
                heapq.heappush(queue, (volts + step, other))
    if end is None:
        raise SystemExit("ir_path: no feed point reached")

    parts = collections.OrderedDict()
    node = end
    while node != start:
        node, part, step = back[node]
        parts[part] = parts.get(part, 0.0) + step
    print(f"{args.net} from {end[0]} ({end[1]}, {end[2]}) to {start[0]} ({start[1]}, {start[2]}): "
          f"{drop[end] * 1e3:.2f} mV")
    for part, volts in parts.items():
        print(f"  {part:8s} {volts * 1e3:6.2f} mV")


if __name__ == "__main__":
    sys.exit(main())
