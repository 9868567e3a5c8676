#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser(
    description="Maps a gate-level patch onto the spare cells of a routed layout and writes the edits as Tcl data.")
parser.add_argument("--gates", type=pathlib.Path, required=True, help="the patch: gates of spare kinds and rewired pins")
parser.add_argument("--netlist", type=pathlib.Path, required=True, help="Verilog of the routed layout")
parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True, help="DEF of the routed layout")
parser.add_argument("--changed", type=pathlib.Path, help="summary of the cone script: the endpoints that must change")
parser.add_argument("--prefix", required=True, help="name prefix of the nets that the ECO adds")
parser.add_argument("--tcl", type=pathlib.Path, required=True)
parser.add_argument("--summary", type=pathlib.Path, required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"eco spares: {message}")


def read(path):
    if not path.is_file():
        fail(f"no file at {path}")
    return path.read_text()


# ROUTED NETLIST
OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}
text = read(args.netlist)
body = text[text.index(");", text.index("module ")) + 2:]
cells = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", body, re.S | re.M):
    master, name, connections = match.groups()
    if master in ("wire", "input", "output", "inout", "assign"):
        continue
    pins = {}
    for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
        pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
    cells[name.lstrip("\\")] = (master, pins)

drivers = {}
loads = collections.defaultdict(list)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if not net:
            continue
        if pin in OUTPUTS:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))

# PLACES
places = {}
units = 1000
in_components = False
for line in read(args.def_file).splitlines():
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)


def register(name):
    found = [cell for cell in cells if cell == name or cell.startswith(name + "$")]
    if len(found) != 1:
        fail(f"register {name} matches {len(found)} cells")
    return found[0]


# SPARES
# A spare is free while its output drives nothing and each input is on a tie net of its own kit.
spares = collections.defaultdict(list)
for name, (master, pins) in cells.items():
    match = re.fullmatch(r"spare_(r\d+c\d+)_\d+", name)
    if not match or master.startswith("TIE"):
        continue
    if any(pin in OUTPUTS for pin in pins) or not all(net.startswith(f"spare_{match.group(1)}_low") for net in pins.values()):
        fail(f"spare {name} is not free")
    if name not in places:
        fail(f"spare {name} has no place")
    spares[master].append(name)

# PATCH
# A gate line names the gate, its spare kind and its inputs. A signal is qn:REGISTER (the register's
# output as the flop gives it, inverted), q:REGISTER (the true value, from an inverter already on that
# output), d:REGISTER (the net on the register's D pin in the routed layout), gate:NAME or tie0 (the
# spare's own tie). A line '> REGISTER PIN gate:NAME' moves that pin onto the gate's output, and a
# line '= REGISTER PIN' names an input that the cone script flags but the patch leaves as it is.
gates = {}
endpoints = []
kept = []
for number, line in enumerate(read(args.gates).splitlines(), 1):
    words = line.split("#", 1)[0].split()
    if not words:
        continue
    if words[0] == "=":
        if len(words) != 3:
            fail(f"line {number}: expected '= REGISTER PIN'")
        kept.append(f"{register(words[1])}/{words[2]}")
        continue
    if words[0] == ">":
        if len(words) != 4 or not words[3].startswith("gate:"):
            fail(f"line {number}: expected '> REGISTER PIN gate:NAME'")
        endpoints.append((register(words[1]), words[2], words[3][5:]))
        continue
    name, kind, *connections = words
    master = f"{kind}_ASAP7_75t_L"
    if master not in spares:
        fail(f"line {number}: no spare of kind {kind}")
    inputs = {}
    for connection in connections:
        pin, _, signal = connection.partition("=")
        inputs[pin] = signal
    gates[name] = {"master": master, "inputs": inputs}


def resolve(signal):
    kind, _, value = signal.partition(":")
    if kind == "qn":
        return cells[register(value)][1]["QN"]
    if kind == "d":
        return cells[register(value)][1]["D"]
    if kind == "q":
        qn = cells[register(value)][1]["QN"]
        inverters = sorted(cell for cell, pin in loads[qn] if cells[cell][0].startswith("INV"))
        if not inverters:
            fail(f"no inverter on the output of {value}")
        return cells[inverters[0]][1]["Y"]
    if kind == "gate":
        if value not in gates:
            fail(f"no gate {value}")
        return f"{args.prefix}_{value}"
    if signal == "tie0":
        return None
    fail(f"signal {signal} is none of qn:, q:, d:, gate: or tie0")


for gate in gates.values():
    gate["nets"] = {pin: resolve(signal) for pin, signal in gate["inputs"].items()}

# TARGETS
# Each gate aims at the mean place of the cells that drive its inputs and that its output drives.
# Gates that reach only other gates take the mean of those, over a few rounds.
gate_loads = collections.defaultdict(list)
for name, gate in gates.items():
    for pin, signal in gate["inputs"].items():
        if signal.startswith("gate:"):
            gate_loads[signal[5:]].append(("gate", name))
for cell, pin, gate in endpoints:
    if gate not in gates:
        fail(f"no gate {gate}")
    gate_loads[gate].append(("cell", cell))


def anchors(name):
    points = []
    others = []
    for signal, net in zip(gates[name]["inputs"].values(), gates[name]["nets"].values()):
        if signal.startswith("gate:"):
            others.append(signal[5:])
        elif net is not None:
            driver = drivers.get(net)
            if driver is None:
                fail(f"net {net} of gate {name} has no driver")
            points.append(places[driver[0]])
    for kind, load in gate_loads[name]:
        if kind == "cell":
            points.append(places[load])
        else:
            others.append(load)
    return points, others


targets = {}
for round_ in range(8):
    for name in gates:
        points, others = anchors(name)
        points = points + [targets[other] for other in others if other in targets]
        if points:
            targets[name] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
missing = [name for name in gates if name not in targets]
if missing:
    fail(f"no place to aim at for {missing}")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# CHOICE
# For each kind, the closest pair of gate and free spare is taken first, until every gate has one.
chosen = {}
for master in sorted({gate["master"] for gate in gates.values()}):
    waiting = [name for name in gates if gates[name]["master"] == master]
    free = list(spares[master])
    if len(free) < len(waiting):
        fail(f"{len(waiting)} gates of {master} but {len(free)} spares")
    pairs = sorted((distance(targets[name], places[spare]), name, spare) for name in waiting for spare in free)
    for cost, name, spare in pairs:
        if name in chosen or spare in chosen.values():
            continue
        chosen[name] = spare

# EDITS
used_ties = collections.Counter()
touched = set()
lines = ["# Written by flow/eco_spares.py from the patch and the routed layout.", "set eco_spares {"]
for name, gate in gates.items():
    spare = chosen[name]
    master, pins = cells[spare]
    for pin in gate["nets"]:
        if pin not in pins:
            fail(f"{master} has no input {pin}")
    connections = []
    for pin, net in sorted(pins.items()):
        target = gate["nets"].get(pin)
        if target is None:
            continue
        connections.append(f"{pin} {{{target}}}")
        used_ties[net] += 1
        touched.update([net, target])
    output = f"{args.prefix}_{name}"
    touched.add(output)
    lines.append(f"  {{{spare} {{{output}}} {{{' '.join(connections)}}}}}")
lines.append("}")
lines.append("set eco_endpoints {")
for cell, pin, gate in endpoints:
    old = cells[cell][1][pin]
    touched.update([old, f"{args.prefix}_{gate}"])
    lines.append(f"  {{{{{cell}}} {pin} {{{args.prefix}_{gate}}}}}")
lines.append("}")
args.tcl.parent.mkdir(parents=True, exist_ok=True)
args.tcl.write_text("\n".join(lines) + "\n")

# CROSS-CHECK
# The rewired and the kept pins together must be exactly the register inputs that the cone script
# flags.
changed = None
if args.changed:
    changed = sorted(json.loads(read(args.changed))["changed_endpoints"])
    mine = sorted([f"{cell}/{pin}" for cell, pin, gate in endpoints] + kept)
    if changed != mine:
        fail(f"the patch rewires or keeps {mine}, the cone script flags {changed}")

# SUMMARY
report = []
for name, gate in gates.items():
    spare = chosen[name]
    driven = [load for kind, load in gate_loads[name]]
    driven_places = [places[load] if load in places else places[chosen[load]] for load in driven]
    report.append({
        "gate": name,
        "kind": gate["master"],
        "spare": spare,
        "kit": re.fullmatch(r"spare_(r\d+c\d+)_\d+", spare).group(1),
        "place_um": places[spare],
        "aim_um": [round(value, 2) for value in targets[name]],
        "distance_to_aim_um": round(distance(targets[name], places[spare]), 2),
        "drives": driven,
        "farthest_load_um": round(max(distance(places[spare], point) for point in driven_places), 2),
    })
kits_used = collections.Counter(entry["kit"] for entry in report)
summary = {
    "gates": report,
    "endpoints": [f"{cell}/{pin}" for cell, pin, gate in endpoints],
    "changed_endpoints": changed,
    "kept_endpoints": kept,
    "kits_used": dict(sorted(kits_used.items())),
    "tie_nets_left": sorted(used_ties),
    "nets_touched": len(touched),
    "nets": sorted(touched),
    "nets_by_kind": {
        "gate_outputs": sum(1 for net in touched if net.startswith(f"{args.prefix}_")),
        "old_register_inputs": len({cells[cell][1][pin] for cell, pin, gate in endpoints}),
        "spare_ties": len(used_ties),
        "gaining_loads": len(touched) - sum(1 for net in touched if net.startswith(f"{args.prefix}_"))
                         - len({cells[cell][1][pin] for cell, pin, gate in endpoints}) - len(used_ties),
    },
}
args.summary.write_text(json.dumps(summary, indent=1) + "\n")
for entry in report:
    print(f"eco spares: {entry['gate']:12s} {entry['kind']:20s} {entry['spare']:16s} "
          f"{entry['distance_to_aim_um']:6.1f} um from its aim, farthest load {entry['farthest_load_um']:6.1f} um")
print(f"eco spares: {len(report)} gates in kits {', '.join(f'{kit} ({count})' for kit, count in sorted(kits_used.items()))}, "
      f"{len(endpoints)} pins rewired, {len(touched)} nets touched")
