#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser(
    description="Registers whose next state differs between two synthesized netlists, and the new cones "
                "as Tcl data for an ECO of the routed database.")
parser.add_argument("--before", type=pathlib.Path, required=True, help="netlist synthesized from the frozen RTL")
parser.add_argument("--after", type=pathlib.Path, required=True, help="netlist synthesized from the patched RTL")
parser.add_argument("--routed", type=pathlib.Path, required=True, help="DEF of the routed frozen layout")
parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True, help="cell and block LEFs, for pin directions")
parser.add_argument("--liberty", type=pathlib.Path, nargs="+", required=True, help="cell Liberty, for functions")
parser.add_argument("--prefix", required=True, help="name prefix of the cells and nets that the ECO adds")
parser.add_argument("--tcl", type=pathlib.Path, required=True)
parser.add_argument("--summary", type=pathlib.Path, required=True)
args = parser.parse_args()

# Each source gets 1024 patterns at each of five probabilities of a one, so that conditions of many
# terms (a state decode with a request and a reset) still see both values.
BLOCK = 1024
SPREAD = ((1, 1), (3, 0), (3, 1), (6, 0), (6, 1))
PATTERNS = BLOCK * len(SPREAD)
MASK = (1 << PATTERNS) - 1


def fail(message):
    sys.exit(f"eco cones: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"no file at {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace").read()
    return path.read_text(errors="replace")


# PIN DIRECTIONS
directions = {}
for lef in args.lef:
    macro = None
    pin = None
    for line in read_text(lef).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            directions[macro] = {}
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1].lower()
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None

# CELL FUNCTIONS
functions = {}
for liberty in args.liberty:
    cell = None
    pin = None
    for line in read_text(liberty).splitlines():
        if match := re.match(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line):
            cell = match[1]
            functions.setdefault(cell, {})
        elif match := re.match(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line):
            pin = match[1]
        elif (match := re.match(r"^\s*function\s*:\s*\"([^\"]*)\"", line)) and cell and pin:
            expression = match[1].replace("!", "~").replace("*", "&").replace("+", "|")
            if not re.fullmatch(r"[A-Za-z0-9_~&|^() ]+", expression):
                fail(f"unparsed function of {cell}/{pin}: {match[1]}")
            functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")


def source_value(key):
    digest = hashlib.shake_256(key.encode()).digest(BLOCK // 8 * 6 * len(SPREAD))
    words = [int.from_bytes(digest[i * BLOCK // 8:(i + 1) * BLOCK // 8], "little")
             for i in range(6 * len(SPREAD))]
    value = 0
    for index, (count, join_or) in enumerate(SPREAD):
        block = words[6 * index]
        for word in words[6 * index + 1:6 * index + count]:
            block = block | word if join_or else block & word
        value |= block << (index * BLOCK)
    return value


# NETLIST
instance_head = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
pin_line = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")
port_line = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|mcf_slice|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unparsed concatenation {text[:60]}")
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)] if text else []


def pin_direction(cell, pin):
    table = directions.get(cell)
    if table is None:
        fail(f"no LEF macro for cell {cell}")
    for name in (pin, f"{pin}[0]"):
        if name in table:
            return table[name]
    fail(f"cell {cell} has no pin {pin}")


def bus_pins(cell, pin, nets):
    if len(nets) == 1 and pin in directions[cell]:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


class Design:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        current = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            if current is not None:
                if line.strip() == ");":
                    current = None
                elif match := pin_line.match(line):
                    cell = self.instances[current][0]
                    self.instances[current][1].extend(
                        (bus_pin, net, pin_direction(cell, match[1]))
                        for bus_pin, net in bus_pins(cell, match[1], bits(match[2])))
                else:
                    fail(f"{path}:{number}: unparsed pin line: {line.strip()[:80]}")
            elif match := port_line.match(line):
                direction, high, low, name = match.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
            elif match := instance_head.match(line):
                current = clean(match[2])
                self.instances[current] = (match[1], [])
            elif line.strip().startswith("assign"):
                fail(f"{path}:{number}: assign statements are not expected: {line.strip()[:80]}")
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net, direction in pins:
                if direction == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.values = {}

    def is_gate(self, name):
        cell = self.instances[name][0]
        return not SEQUENTIAL.match(cell) and not TIE.match(cell)

    def inputs(self, name):
        return [(pin, net) for pin, net, direction in self.instances[name][1] if direction != "output"]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                if current in self.ports:
                    self.values[current] = source_value(f"port {current}")
                elif current in ("1'b0", "1'b1"):
                    self.values[current] = MASK if current == "1'b1" else 0
                else:
                    fail(f"net {current} has no driver")
                stack.pop()
                continue
            name, pin = source
            cell = self.instances[name][0]
            if TIE.match(cell):
                self.values[current] = MASK if TIE.match(cell)[1] == "HI" else 0
                stack.pop()
                continue
            if not self.is_gate(name):
                self.values[current] = source_value(f"register {name} {pin}")
                stack.pop()
                continue
            pending = [n for _, n in self.inputs(name) if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = functions.get(cell, {}).get(pin)
            if function is None:
                fail(f"no function for {cell}/{pin}")
            scope = {p: self.values[n] for p, n in self.inputs(name)}
            self.values[current] = eval(function, {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def support(self, net):
        sources = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                sources.add(f"port {current}")
            elif TIE.match(self.instances[source[0]][0]):
                continue
            elif not self.is_gate(source[0]):
                sources.add(f"register {source[0]} {source[1]}")
            else:
                stack.extend(n for _, n in self.inputs(source[0]))
        return frozenset(sources)

    def endpoints(self):
        result = {}
        for name, (cell, pins) in self.instances.items():
            if self.is_gate(name) or TIE.match(cell):
                continue
            for pin, net in self.inputs(name):
                if pin not in ("CLK", "clk"):
                    result[(name, pin)] = net
        return result


before = Design(args.before)
after = Design(args.after)

# CHANGED ENDPOINTS
old_endpoints = before.endpoints()
new_endpoints = after.endpoints()
# An endpoint has changed if its value differs on some pattern or its cone reads other sources.
changed = [key for key, net in sorted(new_endpoints.items())
           if key not in old_endpoints or before.value(old_endpoints[key]) != after.value(net)
           or before.support(old_endpoints[key]) != after.support(net)]
removed_registers = sorted({name for name, _ in old_endpoints} - {name for name, _ in new_endpoints})
if removed_registers:
    fail(f"registers removed by the patch are not handled: {removed_registers[:5]}")
for port, direction in after.ports.items():
    if direction == "output" and port in after.driver and port in before.driver:
        if before.value(port) != after.value(port):
            fail(f"output port {port} changed, which the ECO does not handle")
new_registers = sorted({name for name, _ in changed if name not in before.instances})
for name in new_registers:
    if not after.instances[name][0].startswith("DFF"):
        fail(f"new sequential cell {name} ({after.instances[name][0]}) is not a plain flop")

# ROUTED NETS
# A node of a new cone that equals a net of the frozen netlist, driven by the same gate in the routed
# layout, is taken from there instead of being built again.
routed_pins = {}
in_nets = False
net = None
for line in read_text(args.routed).splitlines():
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets:
        if match := re.match(r"^\s*-\s+(\S+)", line):
            net = match[1].replace("\\", "")
            routed_pins[net] = set()
        if net is not None and "(" in line:
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+ ROUTED")[0]):
                routed_pins[net].add((inst.replace("\\", ""), pin))
if not routed_pins:
    fail(f"no nets read from {args.routed}")

reusable = {}
for net, (name, pin) in sorted(before.driver.items()):
    if before.is_gate(name) and (name, pin) in routed_pins.get(net, ()):
        reusable.setdefault(before.value(net), []).append(net)


def routed_equal(net):
    for candidate in reusable.get(after.value(net), []):
        if before.support(candidate) == after.support(net):
            return candidate
    return None

# NEW CONES
gates = []
net_kinds = {}
reused = set()


def net_kind(net):
    if net in net_kinds:
        return net_kinds[net]
    source = after.driver.get(net)
    if source is None:
        if net not in after.ports:
            fail(f"net {net} of a new cone has no source")
        kind = ("port", net)
    elif source[0] in new_registers:
        kind = ("new", f"{args.prefix}_n{len(net_kinds) + 1}")
    elif TIE.match(after.instances[source[0]][0]):
        kind = ("tie", TIE.match(after.instances[source[0]][0])[1])
    elif not after.is_gate(source[0]):
        kind = ("pin", source[0], source[1])
    elif routed := routed_equal(net):
        kind = ("routed", routed)
        reused.add(routed)
    else:
        kind = ("new", f"{args.prefix}_n{len(net_kinds) + 1}")
        gates.append(source[0])
    net_kinds[net] = kind
    if kind[0] == "new" and source[0] not in new_registers:
        for _, input_net in after.inputs(source[0]):
            net_kind(input_net)
    return kind


endpoint_kinds = [(name, pin, net_kind(new_endpoints[(name, pin)])) for name, pin in changed]
for name in new_registers:
    for pin, net, direction in after.instances[name][1]:
        if direction == "output":
            net_kind(net)


def tcl_word(text):
    return "{" + text + "}"


# The layout keeps the netlist's escaped names with their brackets escaped.
def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def kind_word(kind):
    if kind[0] == "pin":
        kind = (kind[0], layout_name(kind[1]), kind[2])
    return tcl_word(" ".join(kind))


gate_lines = []
for index, name in enumerate(gates, 1):
    cell, pins = after.instances[name]
    connections = " ".join(f"{pin} {kind_word(net_kind(net))}" for pin, net, _ in pins)
    gate_lines.append(f"  {{{args.prefix}_g{index} {cell} {{{connections}}}}}")

register_lines = []
for name in new_registers:
    cell, pins = after.instances[name]
    clock = [net for pin, net, _ in pins if pin == "CLK"][0]
    output = [(pin, net) for pin, net, direction in pins if direction == "output"]
    # The new flop takes the clock leaf of registers that share its clock in synthesis and feed or
    # follow it, nearest first in the layout.
    peers = set()
    for gate in gates:
        for pin, net, direction in after.instances[gate][1]:
            if direction != "output":
                source = after.driver.get(net)
                if source and source[0] in before.instances and not after.is_gate(source[0]):
                    peers.add(source[0])
    for endpoint_name, _, _ in endpoint_kinds:
        if endpoint_name in before.instances:
            peers.add(endpoint_name)
    peers = sorted(peer for peer in peers if before.instances[peer][0].startswith("DFF")
                   and [n for p, n, _ in after.instances[peer][1] if p == "CLK"] == [clock])
    if not peers:
        fail(f"no register beside {name} shares its clock")
    register_lines.append(f"  {{{tcl_word(layout_name(name))} {cell} {output[0][0]} {kind_word(net_kind(output[0][1]))} "
                          f"{{{' '.join(tcl_word(layout_name(peer)) for peer in peers)}}}}}")

endpoint_lines = [f"  {{{tcl_word(layout_name(name))} {pin} {kind_word(kind)}}}" for name, pin, kind in endpoint_kinds]

args.tcl.parent.mkdir(parents=True, exist_ok=True)
args.tcl.write_text(
    "# Written by flow/eco_cones.py from the frozen and the patched synthesis.\n"
    "set eco_gates {\n" + "\n".join(gate_lines) + "\n}\n"
    "set eco_registers {\n" + "\n".join(register_lines) + "\n}\n"
    "set eco_endpoints {\n" + "\n".join(endpoint_lines) + "\n}\n")

old_cone = set()
for name, pin in changed:
    if (name, pin) in old_endpoints:
        stack = [old_endpoints[(name, pin)]]
        while stack:
            source = before.driver.get(stack.pop())
            if source and before.is_gate(source[0]) and source[0] not in old_cone:
                old_cone.add(source[0])
                stack.extend(n for _, n in before.inputs(source[0]))

# Gates of the frozen netlist that the changed endpoints alone read, which the ECO removes.
readers = {}
for name, (cell, pins) in before.instances.items():
    for pin, net, direction in pins:
        if direction != "output":
            readers.setdefault(net, set()).add((name, pin))
for name, pin in changed:
    if (name, pin) in old_endpoints:
        readers[old_endpoints[(name, pin)]].discard((name, pin))
kept_routed = reused
dead = set()
stack = [old_endpoints[key] for key in changed if key in old_endpoints]
while stack:
    net = stack.pop()
    source = before.driver.get(net)
    if not source or not before.is_gate(source[0]) or source[0] in dead or net in kept_routed:
        continue
    if any(readers.get(output, set()) for pin, output, direction in before.instances[source[0]][1]
           if direction == "output") or net in before.ports:
        continue
    dead.add(source[0])
    for pin, input_net in before.inputs(source[0]):
        readers[input_net].discard((source[0], pin))
        stack.append(input_net)

summary = {
    "changed_endpoints": [f"{name}/{pin}" for name, pin in changed],
    "new_registers": new_registers,
    "new_gates": len(gates),
    "new_gate_cells": sorted(after.instances[name][0] for name in gates),
    "reused_nets": sorted(reused),
    "old_cone_gates": len(old_cone),
    "dead_gates": sorted(dead),
    "cells_before": len(before.instances),
    "cells_after": len(after.instances),
}
args.summary.write_text(json.dumps(summary, indent=1) + "\n")
print(f"eco cones: {len(changed)} endpoints changed, {len(new_registers)} new registers, "
      f"{len(gates)} new gates, {len(reused)} nets taken from the routed layout, {len(dead)} gates left unread")
