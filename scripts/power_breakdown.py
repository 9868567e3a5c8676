#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

TOLERANCE = 0.001
CATEGORIES = ["macros", "hardened blocks", "clock tree", "registers", "combinational", "filler/decap/tap"]
STDCELL = re.compile(r"(\w+?)(x\w+)?_ASAP7_75t_(L|R|SL)")
PHYSICAL = re.compile(r"FILLER|DECAP|TAPCELL")
REGISTER = re.compile(r"(ASYNC_)?DFF|SDF|DHL|DLL")
CLOCK_KINDS = re.compile(r"INV|BUF|HB\d|CKINVDC|ICG")
COMBINATIONAL = re.compile(r"INV|BUF|HB\d|CKINVDC|N?AND\d|N?OR\d|XN?OR\d|AOI?\d+|OAI?\d+|A2O1A1O?1?I|O2A1O1I|MAJI?|FA|HA"
                           r"|TIE(HI|LO)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
TOP_LEVEL = "(top level)"
CLOCK_ROOT = "clock root"
UNATTRIBUTED = "unattributed"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_instances(path):
    rows = []
    with open(path) as table:
        if table.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if not name or not cell or abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            rows.append((name, cell, total * 1e3))
    return rows


def read_netlist(path):
    """Flat Verilog as module name and {instance: (cell, [(pin, net), ...])}."""
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist.read(), flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)", text).group(1)
    cells = {}
    for statement in text.split(";"):
        found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", found.group(3)):
            for net in nets.strip("{}").split(","):
                net = net.strip().lstrip("\\")
                if net and not re.match(r"\d+'", net):
                    pins.append((pin, net))
        cells[found.group(2).lstrip("\\")] = (found.group(1), pins)
    return module, cells


def kind_of(cell, blocks):
    if cell.startswith("fakeram7_"):
        return "macro"
    if cell in blocks:
        return "block"
    found = STDCELL.fullmatch(cell)
    if not found:
        return None
    family = found.group(1)
    if PHYSICAL.match(family):
        return "physical"
    if family.startswith("ICG"):
        return "icg"
    if REGISTER.match(family):
        return "register"
    if COMBINATIONAL.fullmatch(family):
        return "clockable" if CLOCK_KINDS.fullmatch(family) else "gate"
    return None


def unit_of(name, kind):
    if kind == "block":
        return name
    levels = name.split(".")
    return ".".join(levels[:-1][:2]) if len(levels) > 1 else TOP_LEVEL


def read_activity(path):
    activity = {}
    with open(path) as script:
        for line in script:
            found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return activity


def read_macro_liberty(path):
    """Clock-pin energy per rise and fall in pJ and leakage in mW of the one macro a Liberty file holds."""
    text = open(path).read()
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text).group(1)
    units = {"1uW": 1e-3, "1nW": 1e-6, "1pW": 1e-9, "1mW": 1.0}
    leakage = float(re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", text).group(1))
    leakage *= units[re.search(r"leakage_power_unit\s*:\s*\"?(\w+)", text).group(1)]
    clock = re.search(r"pin\s*\(\s*clk\s*\)(.*?)\n\s*(pin|bus)\s*\(", text, re.S).group(1)
    energy = [max(float(value) for value in re.split(r"[\s,\"\\]+", values) if value)
              for values in re.findall(r"(?:rise|fall)_power\s*\(\w*\)\s*\{.*?values\s*\(([^)]*)\)", clock, re.S)]
    return cell, energy, leakage


def main():
    parser = argparse.ArgumentParser(description="Power of one level's sign-off power run by category and by unit.")
    parser.add_argument("instances", help="power/instances.tsv of the run")
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("netlist", help="routed netlist that the run read (layout/final.v)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block, counted with power_mw of its own run's report.json")
    parser.add_argument("--activity", help="activity.tcl of the run, for the SRAM clock-gating estimate")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty view of a macro")
    parser.add_argument("--run", default="", help="name of the run, put ahead of its test and corner in the captions")
    parser.add_argument("--json")
    parser.add_argument("--rst")
    args = parser.parse_args()

    # INPUTS
    report = json.load(open(args.report))
    figures = report["figures"]
    blocks = {}
    for option in args.block:
        cell, _, path = option.partition("=")
        blocks[cell] = json.load(open(path))["figures"]["power_mw"]
    rows = read_instances(args.instances)
    module, cells = read_netlist(args.netlist)

    kinds = {}
    for name, cell, power in rows:
        kinds[name] = kind_of(cell, blocks)
        if kinds[name] is None:
            fail(f"{args.instances}: cannot classify {name} ({cell})")
        if kinds[name] != "physical" and cells.get(name, ("",))[0] != cell:
            fail(f"{args.netlist}: holds no {name} of {cell}")
    if len(kinds) != len(rows):
        fail(f"{args.instances}: {len(rows) - len(kinds)} instances stand in more than one line")
    missing = sorted(set(cells) - set(kinds))
    if missing:
        fail(f"{args.instances}: no line for {len(missing)} instances of the netlist, {missing[0]} first")

    # CONNECTIVITY
    drivers, loads = {}, defaultdict(list)
    for name, (cell, pins) in cells.items():
        standard = kinds[name] in ("register", "icg", "clockable", "gate")
        for pin, net in pins:
            if standard and pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # CLOCK TREE
    # Only buffers, inverters and clock gates count, since spare flops have their clock pins on tie cells.
    clock = set()
    pending = [net for name, (cell, pins) in cells.items() if kinds[name] in ("register", "icg", "macro", "block")
               for pin, net in pins if pin.lower() == "clk"]
    while pending:
        driver = drivers.get(pending.pop())
        if driver is None or driver in clock or kinds[driver] not in ("clockable", "icg"):
            continue
        clock.add(driver)
        pending += [net for pin, net in cells[driver][1] if pin not in OUTPUTS and (kinds[driver] != "icg" or pin == "CLK")]

    # FAN-OUT TO REGISTERS
    # A clock gate stops the fan-out of its enable but passes its clock on to the flops it gates.
    endpoints, through = {}, {}
    for name, (cell, pins) in cells.items():
        direct, onward = set(), set()
        for pin, net in pins:
            if pin not in OUTPUTS:
                continue
            for sink, sink_pin in loads[net]:
                kind = kinds[sink]
                if kind == "register" or (kind == "icg" and sink_pin != "CLK"):
                    direct.add((sink, ""))
                elif kind in ("macro", "block"):
                    direct.add((sink, sink_pin))
                elif kind in ("icg", "clockable", "gate"):
                    onward.add(sink)
        endpoints[name], through[name] = frozenset(direct), onward

    reached = {}

    def reach(start):
        stack, open_cells = [start], set()
        while stack:
            name = stack[-1]
            if name in reached:
                stack.pop()
                continue
            todo = [sink for sink in through[name] if sink not in reached and sink not in open_cells]
            if todo:
                open_cells.add(name)
                stack += todo
                continue
            parts = [endpoints[name]] + [reached.get(sink, frozenset()) for sink in through[name]]
            parts = [part for part in parts if part]
            reached[name] = parts[0] if len(parts) == 1 else frozenset().union(*parts)
            open_cells.discard(name)
            stack.pop()
        return reached[start]

    # CATEGORIES AND UNITS
    categories = dict.fromkeys(CATEGORIES, 0.0)
    units = defaultdict(lambda: dict.fromkeys(CATEGORIES, 0.0))
    ways = dict.fromkeys(["by name", "fan-out, one unit", "fan-out, several units", "clock, one unit", CLOCK_ROOT,
                          UNATTRIBUTED], 0.0)
    left = Counter()
    for name, cell, power in rows:
        kind = kinds[name]
        if kind == "block":
            power = blocks[cell]
        if kind == "physical":
            category = "filler/decap/tap"
        elif name in clock or kind == "icg":
            category = "clock tree"
        else:
            category = {"macro": "macros", "block": "hardened blocks", "register": "registers"}.get(kind, "combinational")
        categories[category] += power
        if category == "clock tree":
            shares = list({unit_of(sink, kinds[sink]) for sink, pin in reach(name)})
            if len(shares) != 1:
                shares = [CLOCK_ROOT]
            way = CLOCK_ROOT if shares == [CLOCK_ROOT] else "clock, one unit"
        elif kind in ("macro", "block", "register", "physical") or "." in name:
            shares, way = [unit_of(name, kind)], "by name"
        else:
            votes = Counter(unit_of(sink, kinds[sink]) for sink, pin in reach(name))
            if not votes:
                shares, way = [UNATTRIBUTED], UNATTRIBUTED
                left[re.sub(r"\d+", "#", name)] += power
            else:
                # Units tied on the most registers share the cell evenly, since a broadcast buffer often
                # drives exactly one pin of each of two slices.
                most = max(votes.values())
                shares = [unit for unit, count in votes.items() if count == most]
                way = "fan-out, one unit" if len(votes) == 1 else "fan-out, several units"
        for unit in shares:
            units[unit][category] += power / len(shares)
        ways[way] += power

    total = sum(categories.values())
    expected = figures["power_mw"]
    if abs(total - expected) > TOLERANCE * expected:
        fail(f"categories sum to {total:.3f} mW, {args.report} gives power_mw {expected:.3f}")

    # SRAM CLOCK GATING
    gating = None
    if args.activity:
        activity = read_activity(args.activity)
        views = {cell: (energy, leakage) for cell, energy, leakage in map(read_macro_liberty, args.liberty)}
        window = figures["workload_ns"]
        macros = []
        for name, cell, power in rows:
            if kinds[name] != "macro":
                continue
            if cell not in views:
                fail(f"no Liberty view of {cell} given")
            energy, leakage = views[cell]
            clock_rate, _ = activity.get(f"{name}.clk", (0.0, 0.0))
            if f"{name}.ce_in" not in activity:
                print(f"no activity for {name}.ce_in, so its duty cycle is unknown")
                continue
            duty = activity[f"{name}.ce_in"][1]
            clock_mw = sum(energy) * clock_rate / 2 * 1e-9
            macros.append({"instance": name, "cell": cell, "power_mw": power, "clock_pin_mw": clock_mw,
                           "leakage_mw": leakage, "ce_in_duty": duty,
                           "ce_in_cycles": duty * window * clock_rate / 2 * 1e-9,
                           "gated_mw": power - clock_mw * (1 - duty)})
        before = sum(macro["power_mw"] for macro in macros)
        after = sum(macro["gated_mw"] for macro in macros)
        gating = {"window_ns": window, "macros": macros, "macro_mw": before, "gated_macro_mw": after,
                  "level_mw": total, "gated_level_mw": total - before + after}

    # OUTPUT
    conditions = [item["text"].split(" on the run ", 1)[-1] for item in report["checks"]["power"]["items"]
                  if item["name"] == "total" and " on the run " in item["text"]]
    run = ", ".join(([args.run] if args.run else []) + conditions)
    order = sorted(units, key=lambda unit: -sum(units[unit].values()))
    result = {"name": report["name"], "top": module, "run": run, "report_power_mw": expected, "sum_mw": total,
              "report_categories_mw": {key: figures.get(key) for key in
                                       ("macro_power_mw", "clock_power_mw", "sequential_power_mw",
                                        "combinational_power_mw")},
              "categories_mw": categories, "attribution_mw": ways, "unattributed_mw": dict(left.most_common()),
              "units_mw": {unit: dict(units[unit], total=sum(units[unit].values())) for unit in order},
              "gating": gating}

    print(f"{report['name']} ({module}), {run}: {total:.2f} mW, report.json {expected:.2f} mW")
    for category, power in categories.items():
        print(f"  {category:<24}{power:10.3f}")
    print("by unit")
    for unit in order:
        print(f"  {unit:<32}{sum(units[unit].values()):10.3f}")
    print("attribution")
    for way, power in ways.items():
        print(f"  {way:<24}{power:10.3f}")
    if gating:
        print(f"SRAM clock gating, ce_in over the {gating['window_ns']:g} ns steady window")
        for macro in gating["macros"]:
            print(f"  {macro['instance']:<40}duty {macro['ce_in_duty']:.4f} ({macro['ce_in_cycles']:.0f} cycles)"
                  f"{macro['power_mw']:8.3f} -> {macro['gated_mw']:.3f} mW")
        print(f"  macros {gating['macro_mw']:.2f} -> {gating['gated_macro_mw']:.2f} mW, "
              f"{report['name']} {gating['level_mw']:.2f} -> {gating['gated_level_mw']:.2f} mW")

    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=1)
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(rst_tables(result))
    return 0


def rst_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return "\n".join(lines) + "\n\n"


def rst_tables(result):
    where = f"{result['name']}, {result['run']}"
    text = rst_table(f"Power by category in mW ({where})", ["Category", "Power"],
                     [[category, f"{power:.3f}"] for category, power in result["categories_mw"].items()]
                     + [["Total", f"{result['sum_mw']:.3f}"]])
    text += rst_table(f"Power by unit in mW ({where})", ["Unit"] + CATEGORIES + ["Total"],
                      [[unit] + [f"{powers[key]:.3f}" for key in CATEGORIES + ["total"]]
                       for unit, powers in result["units_mw"].items()])
    text += rst_table(f"Attribution of power to units in mW ({where})", ["Attributed", "Power"],
                      [[way, f"{power:.3f}"] for way, power in result["attribution_mw"].items()])
    gating = result["gating"]
    if gating and gating["macros"]:
        text += rst_table(f"SRAM power with each macro clock gated on ce_in ({where})",
                          ["Macro", "ce_in duty", "Power (mW)", "Gated (mW)"],
                          [[macro["instance"], f"{macro['ce_in_duty']:.4f}", f"{macro['power_mw']:.3f}",
                            f"{macro['gated_mw']:.3f}"] for macro in gating["macros"]]
                          + [["All macros", "", f"{gating['macro_mw']:.3f}", f"{gating['gated_macro_mw']:.3f}"],
                             [result["name"], "", f"{gating['level_mw']:.3f}", f"{gating['gated_level_mw']:.3f}"]])
    return text


if __name__ == "__main__":
    sys.exit(main())
