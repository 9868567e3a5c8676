#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Apply a bad-input edit to a copy of a netlist.")
parser.add_argument("edit", type=pathlib.Path, help="edit file of a check case")
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
args = parser.parse_args()


def fail(message):
    sys.exit(f"dft_edit: {message}")


# INSTANCES
# The netlist has one instance a statement: CELL NAME (.PIN(NET), ...); with escaped names ending in a space.

text = args.netlist.read_text()
statement = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")

instances = {}
loads = defaultdict(list)
for match in statement.finditer(text):
    cell, name, body = match[1], match[2].strip(), match[3]
    pins = dict(connection.findall(body))
    instances[name] = {"cell": cell, "pins": pins, "span": match.span(3), "body": body}
    for pin, net in pins.items():
        loads[net.strip()].append((name, pin))
if not instances:
    fail(f"no instances in {args.netlist}")


def find(pattern):
    names = [name for name in instances if fnmatch.fnmatchcase(name.lstrip("\\"), pattern)]
    if len(names) != 1:
        fail(f"{len(names)} instances match {pattern}")
    return names[0]


def passes_through(name):
    return set(instances[name]["pins"]) == {"A", "Y"}


def next_flops(net):
    # Scan inputs reached from a net, through any buffers or inverters that hold repair put in.
    found, frontier, seen = [], [net], set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            if pin == "SI" and instances[name]["cell"].startswith("SDF"):
                found.append(name)
            elif pin == "A" and passes_through(name):
                frontier.append(instances[name]["pins"]["Y"].strip())
    return found


def chain(bit, length):
    net = f"scan_in[{bit}]"
    flops = []
    while len(flops) < length:
        following = next_flops(net)
        if len(following) != 1:
            fail(f"chain {bit} has {len(following)} scan inputs after {len(flops)} flops")
        flops.append(following[0])
        net = instances[following[0]]["pins"]["QN"].strip()
    return flops


edits = {}


def connect(name, pin, net):
    instance = instances[name]
    if pin not in instance["pins"]:
        fail(f"{name} has no pin {pin}")
    old = instance["pins"][pin]
    instance["pins"][pin] = net
    edits[name] = instance
    return old


# EDITS

for number, line in enumerate(args.edit.read_text().splitlines(), 1):
    words = line.split()
    if not words or words[0].startswith("#") or words[0] in ("check", "expect", "netlist"):
        continue
    if words[0] == "rewire" and len(words) == 3:
        bit, position = int(words[1]), int(words[2])
        if position < 2:
            fail("rewire needs a position of 2 or more")
        flops = chain(bit, position)
        target, skipped = flops[position - 1], flops[position - 2]
        net = instances[skipped]["pins"]["SI"]
        old = connect(target, "SI", net)
        print(f"dft_edit: chain {bit}: scan input of {target} (flop {position}) moved from {old} to {net}, so {skipped} drops out")
    elif words[0] == "tie" and len(words) == 4 and words[3] in ("0", "1"):
        name = find(words[1])
        old = connect(name, words[2], f"1'b{words[3]}")
        print(f"dft_edit: {name} pin {words[2]} moved from {old} to 1'b{words[3]}")
    elif words[0] == "connect" and len(words) == 4:
        name = find(words[1])
        if words[3] not in loads and not re.search(rf"^\s*wire\s+{re.escape(words[3])};", text, re.M):
            fail(f"no net {words[3]}")
        old = connect(name, words[2], words[3])
        print(f"dft_edit: {name} pin {words[2]} moved from {old} to {words[3]}")
    elif words[0] == "float" and len(words) == 3:
        name = find(words[1])
        old = connect(name, words[2], "")
        print(f"dft_edit: {name} pin {words[2]} taken off {old}")
    else:
        fail(f"{args.edit}:{number}: unparsed line: {line}")
if not edits:
    fail(f"{args.edit} holds no edit")

# OUTPUT

pieces, last = [], 0
for instance in sorted(edits.values(), key=lambda item: item["span"][0]):
    start, end = instance["span"]
    body = connection.sub(lambda match: f".{match[1]}({instance['pins'][match[1]]})", instance["body"])
    pieces += [text[last:start], body]
    last = end
pieces.append(text[last:])
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text("".join(pieces))
