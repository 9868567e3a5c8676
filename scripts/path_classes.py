#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys

ARITHMETIC = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
SRAM = re.compile(r"^fakeram7_")
SLICE = "mcf_slice"
PIN_ROW = re.compile(r"^([\^v])\s+(\S+)\s+\((\S+)\)$")
CLOCKED_BY = re.compile(r"clocked by (\S+?)\)")
SLACK_ROW = re.compile(r"slack \((VIOLATED|MET)\)")
PORT_DELAY_ROW = re.compile(r"(input|output) external delay$")

# VERDICT THRESHOLDS
HALF = 0.5  # share of paths that start at an SRAM, touch a slice or meet a port
SKEW = -0.040  # ns after pessimism removal, and worse than the median slack
WIRE_SHARE = 0.25  # of the data path delay
DEEP = 20  # logic levels
ARITHMETIC_SHARE = 0.3  # of the logic levels


class Unreadable(Exception):
    pass


def numbers_and_text(line):
    """Leading numbers of a table row, and the description behind them."""
    tokens = line.split()
    numbers = []
    for token in tokens:
        try:
            numbers.append(float(token))
        except ValueError:
            break
    return numbers, " ".join(tokens[len(numbers):])


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit_of(instance, cell, depth):
    if cell == SLICE:
        return SLICE
    scopes = instance.split(".")[:-1][:depth]
    return ".".join(re.sub(r"\[\d+\]$", "[*]", scope) for scope in scopes) or "top"


def read_rows(lines, at, last, name):
    """Rows up to the one that reads last; each time must be the previous time plus the row's delay."""
    rows = []
    time = None
    while at < len(lines):
        line = lines[at]
        at += 1
        if not line.strip() or line.startswith("---"):
            continue
        numbers, text = numbers_and_text(line)
        if text == last:
            if len(numbers) != 1:
                raise Unreadable(f"{name}: '{line.strip()}'")
            return rows, numbers[0], at
        pin = PIN_ROW.match(text)
        # An ideal clock's capture pin comes with its time only, below the uncertainty.
        if (pin and len(numbers) not in (1, 3, 5)) or (not pin and len(numbers) not in (2, 3)):
            raise Unreadable(f"{name}: '{line.strip()}'")
        delay, now = ([0.0] + numbers)[-2:]
        if time is not None and abs(time + delay - now) > 2.5e-4:
            raise Unreadable(f"{name}: times do not add up at '{line.strip()}'")
        time = now
        row = {"text": text, "delay": delay, "time": now, "driver": len(numbers) == 5}
        if pin:
            row.update(pin=pin.group(2), cell=pin.group(3), instance=instance_of(pin.group(2)))
        rows.append(row)
    raise Unreadable(f"{name}: no '{last}' line")


def clock_latency(rows, instance):
    """Clock arrival at the register from the clock edge, or None where there is no clock edge."""
    edges = [row for row in rows if re.match(r"clock \S+ \((rise|fall) edge\)$", row["text"])]
    ideal = [row for row in rows if row["text"].startswith("clock network delay")]
    pins = [row for row in rows if row.get("instance") == instance]
    if not edges or not ideal + pins:
        return None
    return (ideal + pins)[0]["time"] - edges[0]["time"]


def parse_path(block, depth):
    header = " ".join(block)
    found = re.search(r"Startpoint: (\S+)(.*?)Endpoint: (\S+)(.*?)Path Group: (\S+)", header)
    if not found:
        raise Unreadable(f"path block without start, end and group: '{block[0].strip()}'")
    start, start_kind, end, end_kind, group = found.groups()
    name = f"{start} -> {end}"
    table = next((at for at, line in enumerate(block) if line.split()[:2] == ["Fanout", "Cap"]), None)
    if table is None:
        raise Unreadable(f"{name}: no table with fanout and cap columns (report with -fields fanout cap)")
    launch, arrival, at = read_rows(block, table + 1, "data arrival time", name)
    capture, required, at = read_rows(block, at, "data required time", name)
    slack = next((numbers_and_text(line)[0] for line in block[at:] if SLACK_ROW.search(line)), None)
    if not slack:
        raise Unreadable(f"{name}: no slack line")
    slack = slack[0]
    if abs(required - arrival - slack) > 2.5e-4:
        raise Unreadable(f"{name}: required, arrival and slack do not agree")

    start_port = "input port" in start_kind
    end_port = "output port" in end_kind
    begin = next((at for at, row in enumerate(launch) if row.get("instance") == start or row.get("pin") == start), None)
    if begin is None:
        raise Unreadable(f"{name}: the startpoint is not in the table")
    if not start_port and launch[begin]["driver"]:
        raise Unreadable(f"{name}: the startpoint's first row is no clock pin")
    data = [row for row in launch[begin + (0 if start_port else 1):] if "pin" in row]
    if not data or (data[-1]["instance"] != end and data[-1]["pin"] != end):
        raise Unreadable(f"{name}: the table does not end at the endpoint")

    cell_delay = sum(row["delay"] for row in data if row["driver"])
    wire_delay = sum(row["delay"] for row in data if not row["driver"])
    logic = [row for row in data if row["driver"] and row["instance"] != start and row["cell"] not in ("in", "out")]
    cells = [row["cell"] for row in data if row["driver"] and row["cell"] not in ("in", "out")]
    launch_latency = None if start_port else clock_latency(launch, start)
    capture_latency = None if end_port else clock_latency(capture, end)
    skew = None if None in (launch_latency, capture_latency) else capture_latency - launch_latency
    pessimism = sum(row["delay"] for row in capture if row["text"] == "clock reconvergence pessimism")
    budget = sum(abs(row["delay"]) for row in launch + capture if PORT_DELAY_ROW.search(row["text"]))
    return {
        "start": start,
        "end": end,
        "group": group,
        "clock": (CLOCKED_BY.findall(start_kind) or [None])[0],
        "slack": slack,
        "start_unit": "port" if start_port else unit_of(start, launch[begin]["cell"], depth),
        "end_unit": "port" if end_port else unit_of(end, data[-1]["cell"], depth),
        "levels": len(logic),
        "arithmetic_levels": sum(1 for row in logic if ARITHMETIC.match(row["cell"])),
        "cell_delay": round(cell_delay, 4),
        "wire_delay": round(wire_delay, 4),
        "cell_share": cell_delay / (cell_delay + wire_delay) if cell_delay + wire_delay > 0 else 0.0,
        "sram_read": any(SRAM.match(row["cell"]) for row in data if row["instance"] == start),
        "sram_write": any(SRAM.match(row["cell"]) for row in data if row["instance"] == end),
        "slice_pin": any(row["cell"] == SLICE for row in data),
        "start_port": start_port,
        "end_port": end_port,
        "port_budget": round(budget, 4),
        "skew": None if skew is None else round(skew, 4),
        "pessimism_removed": round(pessimism, 4),
        "slvt_cells": sum(1 for cell in cells if cell.endswith("_SL")),
        "lvt_cells": sum(1 for cell in cells if cell.endswith("_L")),
    }


def parse_report(text, depth):
    lines = text.splitlines()
    starts = [at for at, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        if any(line.strip() == "No paths found." for line in lines):
            return []
        raise Unreadable("the report holds no path and no 'No paths found.' line")
    return [parse_path(lines[at:stop], depth) for at, stop in zip(starts, starts[1:] + [len(lines)])]


def verdict(paths, levels, cell_share, slack):
    count = len(paths)
    skews = [path["skew"] + path["pessimism_removed"] for path in paths if path["skew"] is not None]
    skew = statistics.median(skews) if skews else None
    arithmetic = sum(path["arithmetic_levels"] for path in paths) / max(1, sum(path["levels"] for path in paths))
    if sum(path["sram_read"] for path in paths) >= HALF * count:
        return "SRAM read"
    if sum(path["slice_pin"] for path in paths) >= HALF * count:
        return "slice boundary"
    if sum(path["start_port"] or path["end_port"] for path in paths) >= HALF * count:
        return "port budget"
    if skew is not None and skew <= SKEW and skew < slack:
        return "skew"
    if 1 - cell_share >= WIRE_SHARE:
        return "wire"
    if levels >= DEEP:
        return "cell delay, deep arithmetic" if arithmetic >= ARITHMETIC_SHARE else "cell delay, deep logic"
    return "cell delay, slow cells"


def classes(paths):
    grouped = {}
    for path in paths:
        grouped.setdefault((path["start_unit"], path["end_unit"]), []).append(path)
    found = []
    for (start, end), members in grouped.items():
        levels = statistics.median(path["levels"] for path in members)
        cell_share = statistics.median(path["cell_share"] for path in members)
        slack = statistics.median(path["slack"] for path in members)
        skews = [path["skew"] for path in members if path["skew"] is not None]
        cells = sum(path["slvt_cells"] + path["lvt_cells"] for path in members)
        found.append({
            "start_unit": start,
            "end_unit": end,
            "count": len(members),
            "worst_slack": min(path["slack"] for path in members),
            "total_negative_slack": round(sum(min(0.0, path["slack"]) for path in members), 4),
            "median_levels": levels,
            "median_cell_share": round(cell_share, 3),
            "median_wire_share": round(1 - cell_share, 3),
            "sram_reads": sum(path["sram_read"] for path in members),
            "sram_writes": sum(path["sram_write"] for path in members),
            "slice_pins": sum(path["slice_pin"] for path in members),
            "ports": sum(path["start_port"] or path["end_port"] for path in members),
            "worst_skew": min(skews) if skews else None,
            "slvt_share": round(sum(path["slvt_cells"] for path in members) / cells, 3) if cells else None,
            "verdict": verdict(members, levels, cell_share, slack),
        })
    return sorted(found, key=lambda entry: (entry["worst_slack"], -entry["count"]))


def show(value, form):
    return "-" if value is None else format(value, form)


def print_table(report, paths, found):
    if not paths:
        print(f"{report}: no failing path")
        return
    print(f"{report}: {len(paths)} failing paths, worst slack {min(path['slack'] for path in paths):.4f} ns, "
          f"total negative slack {sum(path['slack'] for path in paths):.4f} ns")
    width = max(len(f"{entry['start_unit']} -> {entry['end_unit']}") for entry in found)
    print(f"{'class':<{width}}  paths    worst      tns  levels  cell  wire  sram  port  slice     skew  slvt")
    for entry in found:
        label = f"{entry['start_unit']} -> {entry['end_unit']}"
        print(f"{label:<{width}}  {entry['count']:5d}  {entry['worst_slack']:7.4f}"
              f"  {entry['total_negative_slack']:7.4f}"
              f"  {entry['median_levels']:6.1f}  {entry['median_cell_share']:4.0%}  {entry['median_wire_share']:4.0%}"
              f"  {entry['sram_reads'] + entry['sram_writes']:4d}  {entry['ports']:4d}  {entry['slice_pins']:5d}"
              f"  {show(entry['worst_skew'], '7.4f'):>7}  {show(entry['slvt_share'], '4.0%'):>4}")
    print()
    for entry in found:
        print(f"{entry['start_unit']} -> {entry['end_unit']}: {entry['verdict']}")
    print()
    print(f"Verdicts, first that holds: SRAM read, slice pin or port on at least {HALF:.0%} of the paths; "
          f"median skew after pessimism removal below {SKEW * 1000:.0f} ps and worse than the median slack; "
          f"median wire share at least {WIRE_SHARE:.0%}; else cell delay, deep from {DEEP} median levels, "
          f"arithmetic from {ARITHMETIC_SHARE:.0%} adder, majority and XOR cells.")


def main():
    parser = argparse.ArgumentParser(description="Group the failing paths of a timing report by unit and cause.")
    parser.add_argument("report")
    parser.add_argument("--json", help="write the paths and classes here")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    args = parser.parse_args()
    try:
        with open(args.report) as stream:
            paths = parse_report(stream.read(), args.depth)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"path classes: {args.report}: {error}", file=sys.stderr)
        return 2
    paths = [path for path in paths if path["slack"] < 0]
    found = classes(paths)
    print_table(args.report, paths, found)
    if args.json:
        with open(args.json, "w") as stream:
            json.dump({"report": args.report, "classes": found, "paths": paths}, stream, indent=1)
            stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
