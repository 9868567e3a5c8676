#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

import numpy as np

REACH_UM = 40.0
FIX_CELLS = 37
FIX_FLOPS = 7
SPARE = re.compile(r"^spare_(.+)_(\d+)$")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ANTENNACELL")


class Unparsed(Exception):
    """An input that is missing or that the check cannot read, so it gives no verdict."""


# LEF

def default_lefs():
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(platform.glob("fakeram7_*.lef"))
    if not lefs:
        raise Unparsed(f"no cell LEFs in {platform}")
    return lefs


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            raise Unparsed(f"{path} is missing")
        kind, name = None, None
        for line in path.read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) >= 2:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters.setdefault(name, {"class": "", "size": None})
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                kind, name = None, None
            elif kind == "MACRO" and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif kind and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
    return masters, sites


# DEF

def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        return 0, ""
    return int(match.group(1)), match.group(2)


def entries(body):
    return [entry.strip() for entry in body.split(";") if entry.strip()]


def read_def(path, masters, sites):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unparsed(f"{path} is missing")
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not design:
        raise Unparsed(f"{path}: no DESIGN or UNITS line")
    units = int(units.group(1))

    count, body = section(text, "COMPONENTS")
    if not body:
        raise Unparsed(f"{path}: no COMPONENTS section")
    components = []
    for entry in entries(body):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise Unparsed(f"{path}: unparsed component: {entry[:80]}")
        name, master, rest = match.groups()
        if master not in masters or masters[master]["size"] is None:
            raise Unparsed(f"{path}: no LEF size for {master} ({name})")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place and "UNPLACED" not in rest:
            raise Unparsed(f"{path}: component {name} has no placement")
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
        components.append({
            "name": name.replace("\\", ""), "master": master, "placed": place is not None,
            "x": int(place.group(2)) if place else 0, "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
            "halo": [int(v) for v in halo.groups()] if halo else [0, 0, 0, 0]})
    if count == 0 or len(components) != count:
        raise Unparsed(f"{path}: COMPONENTS says {count}, {len(components)} read")

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+(?:\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        if site not in sites:
            raise Unparsed(f"{path}: no LEF size for site {site}")
        width, height = (round(v * units) for v in sites[site])
        across, up = int(across or 1), int(up or 1)
        step_x, step_y = int(step_x or width), int(step_y or height)
        rows.append([int(x), int(y), int(x) + (across - 1) * step_x + width, int(y) + (up - 1) * step_y + height])
    row_lines = len(re.findall(r"^ROW\s", text, re.M))
    if not rows or len(rows) != row_lines:
        raise Unparsed(f"{path}: {row_lines} ROW lines, {len(rows)} read")

    blockages = []
    for entry in entries(section(text, "BLOCKAGES")[1]):
        if not entry.startswith("- PLACEMENT"):
            continue
        boxes = re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not boxes:
            raise Unparsed(f"{path}: unparsed blockage: {entry[:80]}")
        blockages += [[int(v) for v in box] for box in boxes]
    return {"design": design.group(1), "units": units, "components": components, "rows": rows,
            "blockages": blockages}


# STANDARD-CELL AREA
# Rows less the macros with their halos and every placement blockage, in DEF units.

def cell_area(layout, masters):
    units = layout["units"]
    obstacles = list(layout["blockages"])
    for comp in layout["components"]:
        if not masters[comp["master"]]["class"].startswith("BLOCK") or not comp["placed"]:
            continue
        width, height = (round(v * units) for v in masters[comp["master"]]["size"])
        if comp["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom, right, top = comp["halo"]
        obstacles.append([comp["x"] - left, comp["y"] - bottom, comp["x"] + width + right, comp["y"] + height + top])
    area = 0
    for x0, y0, x1, y1 in layout["rows"]:
        pieces = [(x0, x1)]
        for ox0, oy0, ox1, oy1 in obstacles:
            if oy0 >= y1 or oy1 <= y0:
                continue
            cut = []
            for a, b in pieces:
                if ox0 > a:
                    cut.append((a, min(b, ox0)))
                if ox1 < b:
                    cut.append((max(a, ox1), b))
            pieces = [(a, b) for a, b in cut if b > a]
        area += sum(b - a for a, b in pieces) * (y1 - y0)
    return area / units / units


# CHECK

# A spare is used once its output drives a net.
def used_spares(def_path):
    count, body = section(pathlib.Path(def_path).read_text(errors="replace"), "NETS")
    if not body:
        raise Unparsed(f"{def_path}: no NETS section")
    return {name.replace("\\", "") for name, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", body)
            if pin in ("Y", "QN")}


def check(def_path, lefs, reach_um, used=False):
    masters, sites = read_lefs(lefs)
    layout = read_def(def_path, masters, sites)
    units = layout["units"]
    design = layout["design"]
    taken = used_spares(def_path) if used else set()

    spares, logic = [], []
    for comp in layout["components"]:
        master = masters[comp["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        if SPARE.match(comp["name"]) and comp["name"] not in taken:
            spares.append(comp)
        elif not comp["master"].startswith(PHYSICAL) and not master["class"].startswith(PHYSICAL_CLASSES):
            logic.append(comp)
    if used:
        kits = {}
        for comp in layout["components"]:
            match = SPARE.match(comp["name"])
            if match and not comp["master"].startswith("TIE"):
                counts = kits.setdefault(match.group(1), [0, 0])
                counts[comp["name"] in taken] += 1
        for kit, (left, spent) in sorted(kits.items()):
            if spent:
                print(f"used: kit {kit}: {spent} used, {left} left")
        print(f"used: {len(taken)} spares in use as logic, {sum(left for left, _ in kits.values())} left "
              f"in {len(kits)} kits; the rule below counts only those left")
    if not spares:
        print(f"spares: {design}: no spare cells in {def_path}")
        print("spares: FAIL")
        return {"passed": False}
    unplaced = [comp["name"] for comp in spares + logic if not comp["placed"]]
    if unplaced:
        raise Unparsed(f"{def_path}: {len(unplaced)} cells unplaced ({unplaced[:3]})")
    if not logic:
        raise Unparsed(f"{def_path}: no logic cells")

    # COUNT, AREA AND KINDS
    def area_of(comp):
        width, height = masters[comp["master"]]["size"]
        return width * height

    kinds = {}
    for comp in spares:
        count, area = kinds.get(comp["master"], (0, 0.0))
        kinds[comp["master"]] = (count + 1, area + area_of(comp))
    clusters = sorted({SPARE.match(comp["name"]).group(1) for comp in spares})
    total = sum(area for _, area in kinds.values())
    rows_area = cell_area(layout, masters)
    flop_count = sum(1 for comp in spares if FLOP.match(comp["master"]))
    print(f"spares: {design}: {len(spares)} cells in {len(clusters)} clusters, {total:.1f} um2, "
        f"{100 * total / rows_area:.2f}% of the standard-cell area of {rows_area:,.0f} um2, {flop_count} flops")
    for master in sorted(kinds):
        count, area = kinds[master]
        print(f"spares: {master:<22} {count:5d} cells, {area:7.1f} um2")

    # SPREAD OF EACH CLUSTER
    by_cluster = {}
    for comp in spares:
        by_cluster.setdefault(SPARE.match(comp["name"]).group(1), []).append((comp["x"], comp["y"]))
    spread, widest = 0.0, ""
    for cluster, points in by_cluster.items():
        points = np.array(points, dtype=float)
        centre = np.median(points, axis=0)
        farthest = np.abs(points - centre).sum(axis=1).max() / units
        if farthest > spread:
            spread, widest = farthest, cluster
    print(f"spares: cells of a cluster lie within {spread:.1f} um of its centre (widest {widest})")

    # COVERAGE
    usable = [comp for comp in spares if not comp["master"].startswith("TIE")]
    spare_xy = np.array([(comp["x"], comp["y"]) for comp in usable], dtype=np.int64)
    is_flop = np.array([bool(FLOP.match(comp["master"])) for comp in usable])
    logic_xy = np.array([(comp["x"], comp["y"]) for comp in logic], dtype=np.int64)
    reach = round(reach_um * units)
    cells_in_reach = np.zeros(len(logic), dtype=np.int64)
    flops_in_reach = np.zeros(len(logic), dtype=np.int64)
    for start in range(0, len(logic), 4000):
        block = logic_xy[start:start + 4000]
        near = (np.abs(block[:, None, 0] - spare_xy[None, :, 0]) + np.abs(block[:, None, 1] - spare_xy[None, :, 1])) <= reach
        cells_in_reach[start:start + 4000] = near.sum(axis=1)
        flops_in_reach[start:start + 4000] = near[:, is_flop].sum(axis=1)

    short = (cells_in_reach < FIX_CELLS) | (flops_in_reach < FIX_FLOPS)
    # The worst cell is the one with the least room by its tighter count.
    room = np.minimum(cells_in_reach / FIX_CELLS, flops_in_reach / FIX_FLOPS)
    worst = int(np.argmin(room))

    def where(index):
        comp = logic[index]
        return (f"{comp['name']} ({comp['master']}) at ({comp['x'] / units:.2f}, {comp['y'] / units:.2f}) um "
                f"with {cells_in_reach[index]} spares, {flops_in_reach[index]} of them flops, in reach")

    print(f"coverage: Manhattan distance between cell origins up to {reach_um:g} um; every logic cell needs "
        f"{FIX_CELLS} spares, {FIX_FLOPS} of them flops, in reach (ties not counted)")
    print(f"coverage: {len(logic):,} logic cells, worst {where(worst)}")
    fewest = int(np.argmin(cells_in_reach))
    if fewest != worst:
        print(f"coverage: fewest spares at {where(fewest)}")
    passed = not short.any()
    if not passed:
        print(f"coverage: {int(short.sum()):,} logic cells short of the rule")
        short_xy = logic_xy[short] / units
        print(f"coverage: they lie within x {short_xy[:, 0].min():.1f} to {short_xy[:, 0].max():.1f} um, "
              f"y {short_xy[:, 1].min():.1f} to {short_xy[:, 1].max():.1f} um")
        centres = {}
        for comp in usable:
            centres.setdefault(SPARE.match(comp["name"]).group(1), []).append((comp["x"], comp["y"]))
        names = sorted(centres)
        middle = np.array([np.median(np.array(centres[name], dtype=float), axis=0) for name in names])
        nearest = np.abs(logic_xy[short][:, None, :] - middle[None, :, :]).sum(axis=2).argmin(axis=1)
        for index, count in zip(*np.unique(nearest, return_counts=True)):
            print(f"coverage: {count:,} of them nearest kit {names[index]}")
    print(f"spares: {'PASS' if passed else 'FAIL'}")

    worst_xy = logic_xy[worst]
    near = (np.abs(spare_xy[:, 0] - worst_xy[0]) + np.abs(spare_xy[:, 1] - worst_xy[1])) <= reach
    reaching = {}
    for comp, inside in zip(usable, near):
        if inside:
            cluster = SPARE.match(comp["name"]).group(1)
            reaching[cluster] = reaching.get(cluster, 0) + 1
    return {"passed": passed, "reaching": reaching, "worst": logic[worst]["name"]}


# SELFTEST
# Copies of the DEF lose spares, and the check must fail on each: without the spare flops, without
# the cluster that gives the worst cell most of its spares, and without any spares.

def drop_components(def_path, out_path, dropped):
    text = pathlib.Path(def_path).read_text(errors="replace")
    match = re.search(r"^COMPONENTS (\d+) ;\s*$(.*?)^END COMPONENTS", text, re.S | re.M)
    kept, removed = [], 0
    for entry in match.group(2).split(";"):
        name = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if name and dropped(name.group(1).replace("\\", ""), name.group(2)):
            removed += 1
            continue
        kept.append(entry)
    body = ";".join(kept)
    count = int(match.group(1)) - removed
    pathlib.Path(out_path).write_text(text[:match.start()] + f"COMPONENTS {count} ;\n" + body.lstrip("\n")
                                      + text[match.end(2):])
    return removed


def selftest(args):
    result = check(args.def_file, args.lefs, args.reach)
    if not result["passed"]:
        print("selftest: FAIL, the check fails on the DEF as given, so the bad copies prove nothing")
        return 1
    cluster = max(result["reaching"], key=result["reaching"].get)
    cases = [
        ("without spare flops", lambda name, master: SPARE.match(name) and FLOP.match(master)),
        (f"without cluster {cluster}", lambda name, master: (m := SPARE.match(name)) and m.group(1) == cluster),
        ("without spares", lambda name, master: SPARE.match(name)),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for label, dropped in cases:
            copy = pathlib.Path(folder) / "copy.def"
            removed = drop_components(args.def_file, copy, dropped)
            command = [sys.executable, __file__, str(copy), "--reach", str(args.reach)] + \
                      [arg for lef in args.extra_lefs for arg in ("--lef", str(lef))]
            run = subprocess.run(command, capture_output=True, text=True)
            verdict = [line for line in run.stdout.splitlines() if line.startswith(("spares: PASS", "spares: FAIL"))]
            caught = run.returncode == 1 and verdict == ["spares: FAIL"]
            failures += not caught
            detail = [line for line in run.stdout.splitlines() if line.startswith("coverage: ")][-1:] or \
                     run.stdout.splitlines()[-1:] or run.stderr.splitlines()[-1:]
            print(f"selftest: {label} ({removed} cells removed): exit {run.returncode}, "
                  f"{'caught' if caught else 'NOT caught'}; {detail[0] if detail else ''}")
    print(f"selftest: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of a placed or routed DEF and check "
                                     "that every logic cell has a fix's worth of spares in reach.")
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--lef", dest="extra_lefs", type=pathlib.Path, action="append", default=[],
                        help="a further LEF, such as a hardened block's abstract")
    parser.add_argument("--reach", type=float, default=REACH_UM,
                        help="Manhattan distance between cell origins, in um")
    parser.add_argument("--selftest", action="store_true",
                        help="also show that the check fails on copies that lack spares")
    parser.add_argument("--used", action="store_true",
                        help="count spares whose output drives a net as logic, and judge the rule on the rest")
    args = parser.parse_args()
    try:
        args.lefs = default_lefs() + args.extra_lefs
        if args.selftest:
            return selftest(args)
        return 0 if check(args.def_file, args.lefs, args.reach, args.used)["passed"] else 1
    except Unparsed as error:
        print(f"spares: FAIL, not checked: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
