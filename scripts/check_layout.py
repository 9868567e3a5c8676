#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import floorplan  # noqa: E402

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MIRRORS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
TOLERANCE = 0.002
SCAN_CHAINS = {"mcf_slice": {0: "clk", 1: "clk", 2: "clk", 3: "clk"}, "mcf": {32: "clk", 33: "reg_clk"}}
MAX_PLACED_UTILIZATION = 0.75
MAX_SLVT_SHARE = 0.32
HALO_CELL_SHARE = 0.10
UTILIZATION_TOLERANCE = 0.015
SPARE_PREFIX = "spare_"


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def make_variables(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def inside(inner, outer):
    return (inner[0] >= outer[0] - TOLERANCE and inner[1] >= outer[1] - TOLERANCE
            and inner[2] <= outer[2] + TOLERANCE and inner[3] <= outer[3] + TOLERANCE)


def box(macro):
    return [macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"]]


# SETTINGS

def check_plan(plan, report):
    design = plan["design"]
    die, core = plan["die"], plan["core"]
    report.check(inside(core, die), f"{design}: core {core} lies in die {die}")
    boxes = [box(macro) for macro in plan["macros"]]
    for macro, macro_box in zip(plan["macros"], boxes):
        report.check(inside(macro_box, core), f"{design}: {macro['role']} lies in the core")
        report.check(macro["orient"] in ("R0", "MX", "MY"), f"{design}: {macro['role']} is mirrored at most ({macro['orient']})")
    clashes = [(a["role"], b["role"]) for i, a in enumerate(plan["macros"]) for b in plan["macros"][i + 1:]
               if overlaps(box(a), box(b))]
    report.check(not clashes, f"{design}: macros do not overlap {clashes[:3]}")

    if design == "mcf_slice":
        util = plan["utilization"]
        target = plan["utilization_target"]
        report.check(abs(util - target) <= UTILIZATION_TOLERANCE,
                     f"{design}: starting utilization {util:.3f} within {UTILIZATION_TOLERANCE} of {target}")
        for halo in plan["halos"]:
            hits = [macro["role"] for macro in plan["macros"] if overlaps(halo["box"], box(macro))]
            report.check(not hits and halo["box"][2] - halo["box"][0] >= 4.5 - TOLERANCE,
                         f"{design}: halo of {halo['role']} is 4.5 um or more and free of macros {hits}")
        for macro in plan["macros"]:
            role = macro["role"]
            match = re.match(r"pair(\d)_([ab])", role)
            if not match:
                continue
            pair, side = int(match.group(1)), match.group(2)
            if pair <= 2:
                want = "MY"
            elif pair <= 5:
                want = "R0"
            else:
                want = "MY" if side == "a" else "R0"
            report.check(macro["orient"] == want, f"{design}: {role} faces its logic ({macro['orient']}, want {want})")
        sides = {pin["side"] for pin in plan["pins"]}
        report.check(sides == {"north"}, f"{design}: every pin on the north edge ({sorted(sides)})")
        clock = [pin for pin in plan["pins"] if pin["name"] == "clk"]
        centre = floorplan.down(die[2] / 2, floorplan.X_GRID) + 0.012
        report.check(len(clock) == 1 and abs(clock[0]["x"] - centre) < TOLERANCE,
                     f"{design}: clock pin at the centre of the north edge")
        layers = {pin["layer"] for pin in plan["pins"]}
        report.check(layers <= {"M3", "M4", "M5", "M6"}, f"{design}: pins on M6 or below ({sorted(layers)})")
    else:
        for macro in plan["macros"]:
            number = int(macro["instance"][len("u_slice"):])
            column = number if number < 4 else 7 - number
            want = "R0" if number < 4 else "MX"
            report.check(macro["orient"] == want, f"{design}: {macro['instance']} in column {column} is {want}")
        channels = [blockage for blockage in plan["blockages"] if blockage["kind"] == "channel"]
        widest = max((b["box"][2] - b["box"][0] for b in channels), default=0.0)
        report.check(len(channels) == 6 and widest <= 12.0 + TOLERANCE,
                     f"{design}: six channels, at most 12 um wide ({widest:.2f})")
        spine = plan["spine"][3] - plan["spine"][1]
        report.check(20.0 <= spine <= 30.0, f"{design}: spine {spine:.2f} um high")
        for pin in plan["pins"]:
            name = pin["name"]
            if name.startswith("in_"):
                want = "west"
            elif name.startswith("out_"):
                want = "east"
            else:
                want = "south"
            if pin["side"] != want:
                report.check(False, f"{design}: pin {name} on the {pin['side']} edge, want {want}")
        report.check(True, f"{design}: {len(plan['pins'])} pins on their planned edges")


def check_settings(design, plan, report, config_path=None):
    config = make_variables(config_path or ROOT / "flow" / design / "config.mk")
    top_layer = "M6" if design == "mcf_slice" else "M7"
    report.check(config.get("MAX_ROUTING_LAYER") == top_layer,
                 f"{design}: signals route up to {top_layer} ({config.get('MAX_ROUTING_LAYER')})")
    report.check(config.get("MACRO_PLACE_HALO") == "0 0", f"{design}: no macro placer halo beside the floorplan's")
    dont_use = config.get("DONT_USE_CELLS", "")
    report.check("DFFHQx4*" in dont_use.split(), f"{design}: DFFHQx4 is barred")
    chains = {}
    for entry in config.get("SCAN_CHAIN_MAP", "").split():
        clock, bit = entry.split(":")
        chains[int(bit)] = clock
    report.check(chains == SCAN_CHAINS[design], f"{design}: scan chains {chains}")
    grid = (ROOT / "flow" / ("pdn_slice.tcl" if design == "mcf_slice" else "pdn_top.tcl")).read_text()
    if design == "mcf_slice":
        report.check(re.search(r"define_pdn_grid .*-pins M6", grid) is not None, f"{design}: supply pins on M6")
        report.check(not re.search(r"-layer M[789]", grid), f"{design}: no grid above M6")
    else:
        for layer in ("M7", "M8", "M9"):
            report.check(re.search(rf"add_pdn_stripe .*-layer {layer}\b", grid) is not None, f"{design}: straps on {layer}")
    pin_layers = {pin["layer"] for pin in plan["pins"]}
    report.check(all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_layer) for layer in pin_layers),
                 f"{design}: pins at or below {top_layer}")


# DEF

def lef_sizes(paths):
    sizes, kinds = {}, {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                kinds[name] = " ".join(words[1:]).rstrip(" ;")
    return sizes, kinds


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status, "x": int(x) / units, "y": int(y) / units,
                                "orient": MIRRORS.get(orient, orient)}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1)] = {"master": match.group(2), "status": "UNPLACED"}

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        pins[match.group(1)] = {"net": match.group(2), "layer": layer.group(1) if layer else None,
                                "x": int(place.group(1)) / units if place else None,
                                "y": int(place.group(2)) / units if place else None, "special": special}

    nets = {}
    for entry in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])

    blockages = []
    for entry in section("BLOCKAGES").split(";"):
        match = re.search(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if match:
            blockages.append({"soft": "SOFT" in match.group(1),
                              "box": [int(v) / units for v in match.groups()[1:]]})
    return {"die": die, "components": components, "pins": pins, "nets": nets, "blockages": blockages}


def role_instance(components, master, role):
    if role == "disp_store":
        found = [name for name, comp in components.items() if comp["master"] == master]
    else:
        pattern = re.sub(r"pair(\d)_([ab])", r"pair[_.]?\1[_.]?\2", role)
        found = [name for name, comp in components.items() if comp["master"] == master
                 and re.search(rf"(^|[./])(u_)?{pattern}[./]", name + "/", re.I)]
    return found


def trace_chains(layout, design, report):
    components, nets = layout["components"], layout["nets"]
    pin_net = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            pin_net[(comp, pin)] = net
    # Spare flops stay off the chains until a fix takes them.
    scan_flops = {name for name, comp in components.items()
                  if comp["master"].startswith("SDF") and not name.startswith(SPARE_PREFIX)}
    all_flops = {name for name, comp in components.items()
                 if re.match(r"(SDF|DFF|ASYNC_DFF)", comp["master"]) and not name.startswith(SPARE_PREFIX)}

    def loads(net):
        """Loads of a net, looking through the buffers and inverters that repair put in."""
        found, todo, visited = [], [net], set()
        while todo:
            current = todo.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for comp, pin in nets.get(current, []):
                master = components.get(comp, {}).get("master", "")
                if comp != "PIN" and pin == "A" and master.startswith(("BUF", "INV", "HB")):
                    todo.append(pin_net.get((comp, "Y")))
                else:
                    found.append((comp, pin))
        return found

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return ""
            ports = [pin for comp, pin in nets[net] if comp == "PIN"]
            if ports:
                return ports[0]
            drivers = [(comp, pin) for comp, pin in nets[net]
                       if comp != "PIN" and pin in ("Y", "GCLK") and comp in components]
            if not drivers:
                return ""
            comp = drivers[0][0]
            net = pin_net.get((comp, "CLK"), pin_net.get((comp, "A")))
        return ""

    seen = set()
    for bit, clock in SCAN_CHAINS[design].items():
        name = f"scan_in[{bit}]"
        port_net = layout["pins"].get(name, {}).get("net")
        if port_net is None:
            report.check(False, f"{design}: chain {bit}: no port {name}")
            continue
        net = port_net
        chain = []
        while True:
            nexts = [comp for comp, pin in loads(net) if pin == "SI" and comp in scan_flops]
            if len(nexts) != 1 or nexts[0] in chain:
                break
            chain.append(nexts[0])
            net = pin_net.get((nexts[0], "QN"))
        out_port = f"scan_out[{bit}]"
        reaches = ("PIN", out_port) in loads(net)
        report.check(reaches and chain, f"{design}: chain {bit} runs from {name} through {len(chain)} flops to {out_port}")
        clocks = {clock_of(flop) for flop in chain}
        report.check(clocks == {clock}, f"{design}: chain {bit} holds only {clock} flops ({sorted(clocks)})")
        last = chain[-1] if chain else ""
        report.check(not re.search(r"(^|[./])meta(\$|\\?\[|$)", last),
                     f"{design}: chain {bit} does not end on a synchronizer's first stage ({last})")
        seen.update(chain)
    missing = scan_flops - seen
    report.check(not missing, f"{design}: every scan flop is on a chain ({len(missing)} left out)")
    plain = {name for name in all_flops - scan_flops if "reset_sync" not in name}
    report.check(not plain, f"{design}: every flop but the reset synchronizers' is a scan flop ({sorted(plain)[:3]})")


def check_def(plan, path, report):
    design = plan["design"]
    layout = read_def(path)
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = list(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + list(platform.glob("fakeram7_*.lef"))
    extra = os.environ.get("BLOCK_LEFS", "")
    lefs += [pathlib.Path(p) for p in extra.split()]
    sizes, kinds = lef_sizes(lefs)

    report.check(all(abs(a - b) < TOLERANCE for a, b in zip(layout["die"], plan["die"])),
                 f"{design}: die {layout['die']} as planned")

    components = layout["components"]
    for macro in plan["macros"]:
        if "instance" in macro:
            found = [macro["instance"]] if macro["instance"] in components else []
        else:
            found = role_instance(components, macro["master"], macro["role"])
        if len(found) != 1:
            report.check(False, f"{design}: {macro['role']} matches {len(found)} instances")
            continue
        comp = components[found[0]]
        ok = (comp.get("status") in ("FIXED", "PLACED") and abs(comp["x"] - macro["x"]) < TOLERANCE
              and abs(comp["y"] - macro["y"]) < TOLERANCE and comp["orient"] == macro["orient"])
        report.check(ok, f"{design}: {found[0]} at ({comp.get('x')}, {comp.get('y')}) {comp.get('orient')}, "
                         f"planned ({macro['x']}, {macro['y']}) {macro['orient']}")

    unplaced = [name for name, comp in components.items() if comp["status"] == "UNPLACED"]
    report.check(not unplaced, f"{design}: every instance placed ({len(unplaced)} not)")

    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area, macro_area, cells, fast_cells = 0.0, 0.0, 0, 0
    halo_area = {i: 0.0 for i in range(len(plan["halos"]))}
    channel_cells = []
    for name, comp in components.items():
        master = comp["master"]
        if master not in sizes or "x" not in comp:
            continue
        width, height = sizes[master]
        if kinds.get(master, "").startswith("BLOCK"):
            macro_area += width * height
            continue
        if "WELLTAP" in kinds.get(master, "") or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells += 1
        fast_cells += master.endswith("_SL")
        cell_area += width * height
        cell_box = [comp["x"], comp["y"], comp["x"] + width, comp["y"] + height]
        logic = not master.startswith(("BUF", "INV", "HB", "TIE"))
        for index, halo in enumerate(plan["halos"]):
            if logic and overlaps(cell_box, halo["box"]):
                halo_area[index] += width * height
        for blockage in plan["blockages"]:
            if overlaps(cell_box, blockage["box"]):
                channel_cells.append(name)
    util = (cell_area + macro_area) / core_area
    print(f"info  {design}: {cells} placed cells, {cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros, "
          f"utilization {util:.3f}")
    if "spine" in plan:
        # The top's cells all stand in the spine, so its fill is what counts there.
        spine = plan["spine"]
        util = cell_area / ((spine[2] - spine[0]) * (spine[3] - spine[1]))
        report.check(util <= MAX_PLACED_UTILIZATION, f"{design}: spine utilization {util:.3f} at most {MAX_PLACED_UTILIZATION}")
    else:
        report.check(util <= MAX_PLACED_UTILIZATION, f"{design}: placed utilization {util:.3f} at most {MAX_PLACED_UTILIZATION}")
    for index, halo in enumerate(plan["halos"]):
        box_area = (halo["box"][2] - halo["box"][0]) * (halo["box"][3] - halo["box"][1])
        share = halo_area[index] / box_area
        report.check(share <= HALO_CELL_SHARE,
                     f"{design}: halo of {halo['role']} holds {share:.1%} logic, at most {HALO_CELL_SHARE:.0%}")
    report.check(not channel_cells, f"{design}: channels hold no cells ({channel_cells[:3]})")
    share = fast_cells / max(cells, 1)
    report.check(share <= MAX_SLVT_SHARE, f"{design}: SLVT cells {share:.1%} of the cells, at most {MAX_SLVT_SHARE:.0%}")

    planned = {pin["name"]: pin for pin in plan["pins"]}
    wrong = []
    for name, pin in layout["pins"].items():
        if pin["special"] or name in ("VDD", "VSS"):
            continue
        want = planned.get(name.replace("\\", ""))
        if want is None:
            wrong.append(f"{name} not planned")
            continue
        on_edge = {"north": abs(pin["y"] - layout["die"][3]) < 0.5, "south": abs(pin["y"] - layout["die"][1]) < 0.5,
                   "west": abs(pin["x"] - layout["die"][0]) < 0.5, "east": abs(pin["x"] - layout["die"][2]) < 0.5}
        if pin["layer"] != want["layer"] or not on_edge[want["side"]]:
            wrong.append(f"{name} on {pin['layer']} at ({pin['x']}, {pin['y']})")
    report.check(not wrong, f"{design}: every pin on its planned edge and layer ({wrong[:3]})")
    report.check(len(planned) == len([p for p in layout["pins"].values() if not p["special"]]),
                 f"{design}: {len(planned)} pins planned, {len([p for p in layout['pins'].values() if not p['special']])} in the layout")

    trace_chains(layout, design, report)


# FEED POINTS

def feed_points(path, report):
    """The [power] sources of a TOML file as {net: sorted points}, or None when they can't be read."""
    try:
        power = tomllib.loads(pathlib.Path(path).read_text())["power"]
        lists = {net: power["sources"][net] for net in ("VDD", "VSS")}
        return {net: sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in points)
                for net, points in lists.items()}
    except (OSError, KeyError, TypeError, ValueError) as error:
        report.check(False, f"mcf: no feed points read from {path} ({type(error).__name__}: {error})")
        return None


def check_sources(written_path, configs, report):
    written = feed_points(written_path, report)
    if written is None:
        return
    for net, points in written.items():
        report.check(bool(points), f"mcf: the script writes {len(points)} feed points on {net}")
    report.check(bool(configs), f"mcf: a configuration to compare the feed points with ({len(configs)} given)")
    for config in configs:
        committed = feed_points(config, report)
        if committed is None:
            continue
        for net in written:
            want, have = written[net], committed[net]
            missing = [point for point in want if point not in have]
            extra = [point for point in have if point not in want]
            detail = ""
            if missing:
                detail += ", first missing {} ({:.3f}, {:.3f})".format(*missing[0])
            if extra:
                detail += ", first extra {} ({:.3f}, {:.3f})".format(*extra[0])
            report.check(not missing and not extra and len(have) == len(want),
                         f"mcf: sources.{net} of {config} holds {len(have)} points, {len(missing)} missing and "
                         f"{len(extra)} extra against the {len(want)} written{detail}")


def main():
    parser = argparse.ArgumentParser(
        description="Holds the flow's settings and a placed DEF to the floorplan and scan targets of a level.")
    parser.add_argument("design", choices=["mcf_slice", "mcf"])
    parser.add_argument("--plan", type=pathlib.Path, help="floorplan.json written by flow/floorplan.py")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, help="placed DEF of the level")
    parser.add_argument("--config-mk", type=pathlib.Path, help="the level's flow configuration, when not the 1.0 one")
    parser.add_argument("--sources", type=pathlib.Path, help="feed points written by flow/power_sources.tcl")
    parser.add_argument("--config", action="append", default=[], help="sign-off configuration whose feed points "
                        "must equal those of --sources (repeatable)")
    args = parser.parse_args()

    if args.plan:
        plan = json.loads(args.plan.read_text())
    elif args.design == "mcf_slice":
        plan = floorplan.slice_plan(floorplan.SLICE_CELL_AREA)
    else:
        plan = floorplan.top_plan(tuple(floorplan.slice_plan(floorplan.SLICE_CELL_AREA)["die"][2:]))

    report = Report()
    check_plan(plan, report)
    check_settings(args.design, plan, report, args.config_mk)
    if args.def_file:
        check_def(plan, args.def_file, report)
    if args.sources or args.config:
        check_sources(args.sources, args.config, report)
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
