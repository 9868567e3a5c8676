#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re

SITE_WIDTH = 0.054
# Rows, M4 and M5 tracks all repeat every 2.16 um in y; sites and M5 tracks every 0.432 um in x.
Y_GRID = 2.16
X_GRID = 0.432
# The slice outline moves in steps of 4.32 um, so small changes of the netlist leave it alone.
OUTLINE_STEP = 4.32
MARGIN = 2.16

RAM_128X64 = {"master": "fakeram7_128x64", "width": 16.72, "height": 21.6}
RAM_256X32 = {"master": "fakeram7_256x32", "width": 8.36, "height": 42.0}

# SLICE PLAN
SLICE_UTILIZATION = 0.53
# Cell area of the synthesized slice, taken where no cell report is given.
SLICE_CELL_AREA = 7595.0
HALO = 5.0
PAIR_GAP = 13.5
NORTH_STRIP = 2.16
ROWS_HALO_X = 1.08
ROWS_HALO_Y = 0.54
# Stacked banks stand one M4 period apart, since a pin on the lower edge of a bank is too near the
# obstruction of the bank below to be reached. No row fits between them.
STACK_GAP = 2.16

# TOP PLAN
CHANNEL = 4.32
SPINE = 23.76
TOP_ROWS_HALO_X = 2.16
# Each rail has a bump every 40 um both ways, and the two rails' arrays are offset by half that.
BUMP_PITCH = 40.0
BUMP_PAD = 16.0


def up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def slice_bus_ports():
    """Slice ports in their order along the north edge, west to east."""
    def bus(name, width):
        return [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]

    west = (bus("dist_data", 128) + bus("dist_valid", 1) + bus("dist_frame", 4) + bus("dist_pos", 8)
            + bus("dist_row", 3) + bus("dist_first", 1) + bus("dist_last", 1) + bus("dist_mode", 2)
            + bus("dist_tick", 1) + bus("dist_active", 1)
            + bus("rst_n", 1) + bus("scan_en", 1) + bus("scan_in", 4) + bus("scan_out", 4)
            + bus("cfg_slice_id", 3)
            + bus("disp_in_valid", 1) + bus("disp_in_tag", 5) + bus("disp_in_word", 32)
            + bus("cfg_req", 1) + bus("cfg_addr", 8))
    east = (bus("disp_out_valid", 1) + bus("disp_out_tag", 5) + bus("disp_out_word", 32)
            + bus("cfg_ack", 1) + bus("cfg_rdata", 32)
            + bus("merge_valid", 1) + bus("merge_first", 1) + bus("merge_data", 128))
    return west, east


def slice_plan(cell_area, utilization=SLICE_UTILIZATION, margins=None, strap_pitch=None):
    ram = RAM_128X64
    margin_west, margin_south, margin_east, margin_north = margins or (MARGIN,) * 4
    macro_area = 16 * ram["width"] * ram["height"] + RAM_256X32["width"] * RAM_256X32["height"]
    column_height = 6 * ram["height"] + 5 * STACK_GAP
    least_width = 2 * ram["width"] + 2 * HALO + 2 * (2 * ram["width"] + PAIR_GAP)
    least_height = column_height + NORTH_STRIP
    # The slice is kept about square, so the top's two rows of four make a die of about 2:1.
    side = math.sqrt((macro_area + cell_area) / utilization)
    core_width = up(max(least_width, side), OUTLINE_STEP)
    core_height = up(max(least_height, (macro_area + cell_area) / (utilization * core_width)), OUTLINE_STEP)
    if strap_pitch:
        # The die and a channel span a whole number of the top's M7 strap pitches, so the straps cross
        # every slice at the same places. Of the two widths beside the square's side the nearer is
        # taken, and of the die heights on the outline step the one whose core comes nearest the target.
        x_margins = margin_west + margin_east
        y_margins = margin_south + margin_north
        count = math.floor((side + CHANNEL + x_margins) / strap_pitch)
        widths = [round(n * strap_pitch - CHANNEL - x_margins, 3) for n in (count, count + 1)]
        core_width = min([width for width in widths if width >= least_width], key=lambda width: abs(width - side))
        lowest = down((macro_area + cell_area) / (utilization * core_width) + y_margins, OUTLINE_STEP)
        heights = [round(lowest - y_margins, 3), round(lowest + OUTLINE_STEP - y_margins, 3)]
        core_height = min([height for height in heights if height >= least_height],
                          key=lambda height: abs((macro_area + cell_area) / (core_width * height) - utilization))

    west_x = 0.0
    east_x = down(core_width - ram["width"], SITE_WIDTH)
    pair6_a = up(west_x + ram["width"] + HALO, SITE_WIDTH)
    pair6_b = up(pair6_a + ram["width"] + PAIR_GAP, SITE_WIDTH)
    pair7_b = down(east_x - HALO - ram["width"], SITE_WIDTH)
    pair7_a = down(pair7_b - PAIR_GAP - ram["width"], SITE_WIDTH)

    macros = []
    # Pairs 0 to 2 on the west edge and 3 to 5 on the east edge, pair 0 and 3 at the north end.
    for x, orient, pairs in ((west_x, "MY", (0, 1, 2)), (east_x, "R0", (3, 4, 5))):
        slot = 5
        for pair in pairs:
            for bank in ("a", "b"):
                macros.append({"role": f"pair{pair}_{bank}", "x": x, "y": round(slot * (ram["height"] + STACK_GAP), 3),
                               "orient": orient, **ram})
                slot -= 1
    # Pairs 6 and 7 along the south edge, each pair facing across its select gap.
    for pair, a_x, b_x in ((6, pair6_a, pair6_b), (7, pair7_a, pair7_b)):
        macros.append({"role": f"pair{pair}_a", "x": a_x, "y": 0.0, "orient": "MY", **ram})
        macros.append({"role": f"pair{pair}_b", "x": b_x, "y": 0.0, "orient": "R0", **ram})
    # The displacement store hangs from the north edge at the centre, pins west.
    store = RAM_256X32
    store_x = down(core_width / 2 - store["width"] / 2, SITE_WIDTH)
    store_y = down(core_height - store["height"], Y_GRID)
    macros.append({"role": "disp_store", "x": store_x, "y": store_y, "orient": "R0", **store})

    for macro in macros:
        macro["x"] = round(macro["x"] + margin_west, 3)
        macro["y"] = round(macro["y"] + margin_south, 3)
        # Pins sit on the left edge of the unmirrored view.
        macro["pin_edge"] = "east" if macro["orient"] == "MY" else "west"

    halos = []
    for macro in macros:
        if macro["pin_edge"] == "east":
            x0 = macro["x"] + macro["width"]
            box = [x0, macro["y"], x0 + HALO, macro["y"] + macro["height"]]
        else:
            box = [macro["x"] - HALO, macro["y"], macro["x"], macro["y"] + macro["height"]]
        halos.append({"role": macro["role"], "box": [round(v, 3) for v in box]})

    die = [0.0, 0.0, round(core_width + margin_west + margin_east, 3), round(core_height + margin_south + margin_north, 3)]
    core = [margin_west, margin_south, round(margin_west + core_width, 3), round(margin_south + core_height, 3)]

    west, east = slice_bus_ports()
    pitch = 0.24
    centre = down(die[2] / 2, X_GRID) + 0.012
    pins = []
    for index, name in enumerate(reversed(west)):
        pins.append({"name": name, "layer": "M5", "side": "north", "x": round(centre - (index + 1) * pitch, 3)})
    pins.append({"name": "clk", "layer": "M5", "side": "north", "x": round(centre, 3)})
    for index, name in enumerate(east):
        pins.append({"name": name, "layer": "M5", "side": "north", "x": round(centre + (index + 1) * pitch, 3)})
    for pin in pins:
        pin["y"] = die[3]

    return {
        "design": "mcf_slice",
        "die": die,
        "core": core,
        "macro_area_um2": round(macro_area, 2),
        "cell_area_um2": round(cell_area, 2),
        "utilization_target": utilization,
        "utilization": round((macro_area + cell_area) / (core_width * core_height), 4),
        "halo_um": HALO,
        "pair_gap_um": PAIR_GAP,
        "rows_halo": [ROWS_HALO_X, STACK_GAP / 2],
        "routing_layers": ["M2", "M6"],
        "supply_pin_layer": "M6",
        "macros": macros,
        "halos": halos,
        "blockages": [],
        "pins": pins,
    }


def top_plan(slice_size):
    width, height = slice_size
    core_width = 4 * width + 3 * CHANNEL
    core_height = 2 * height + SPINE
    die = [0.0, 0.0, round(core_width + 2 * MARGIN, 3), round(core_height + 2 * MARGIN, 3)]
    core = [MARGIN, MARGIN, round(MARGIN + core_width, 3), round(MARGIN + core_height, 3)]
    spine = [core[0], round(MARGIN + height, 3), core[2], round(MARGIN + height + SPINE, 3)]

    macros = []
    for column in range(4):
        x = round(MARGIN + column * (width + CHANNEL), 3)
        macros.append({"role": f"slice{column}", "instance": f"u_slice{column}", "x": x, "y": MARGIN,
                       "orient": "R0", "width": width, "height": height, "master": "mcf_slice"})
        macros.append({"role": f"slice{7 - column}", "instance": f"u_slice{7 - column}", "x": x,
                       "y": spine[3], "orient": "MX", "width": width, "height": height, "master": "mcf_slice"})
    for macro in macros:
        macro["pin_edge"] = "north" if macro["orient"] == "R0" else "south"

    blockages = []
    for column in range(3):
        x0 = round(MARGIN + (column + 1) * width + column * CHANNEL, 3)
        for y0, y1 in ((core[1], spine[1]), (spine[3], core[3])):
            blockages.append({"kind": "channel", "box": [x0, y0, round(x0 + CHANNEL, 3), y1]})

    pins = []
    ins = ["in_valid", "in_ready", "in_first"] + [f"in_data[{bit}]" for bit in range(128)]
    outs = ["out_valid", "out_ready", "out_first"] + [f"out_data[{bit}]" for bit in range(128)]
    pitch = 0.144
    for side, names, x in (("west", ins, die[0]), ("east", outs, die[2])):
        start = (spine[1] + spine[3]) / 2 - pitch * (len(names) - 1) / 2
        start = down(start - 0.012, 0.048) + 0.012
        for index, name in enumerate(names):
            pins.append({"name": name, "layer": "M4", "side": side, "x": x, "y": round(start + index * pitch, 3)})

    south = (["reg_rst_n", "reg_clk", "reg_req", "reg_ack", "reg_write"]
             + [f"reg_addr[{bit}]" for bit in range(2, 10)]
             + [f"reg_wdata[{bit}]" for bit in range(32)] + [f"reg_rdata[{bit}]" for bit in range(32)])
    scan = ["scan_en", "rst_n"] + [name for bit in range(34) for name in (f"scan_in[{bit}]", f"scan_out[{bit}]")]
    pitch = 0.512
    centre = down(die[2] / 2, X_GRID) + 0.016
    pins.append({"name": "clk", "layer": "M7", "side": "south", "x": round(centre, 3), "y": 0.0})
    for index, name in enumerate(reversed(south)):
        pins.append({"name": name, "layer": "M7", "side": "south", "x": round(centre - (index + 1) * pitch, 3),
                     "y": 0.0})
    for index, name in enumerate(scan):
        pins.append({"name": name, "layer": "M7", "side": "south", "x": round(centre + (index + 1) * pitch, 3),
                     "y": 0.0})

    bumps = []
    for net, start in (("VDD", BUMP_PITCH / 2), ("VSS", BUMP_PITCH)):
        y = start
        while y + BUMP_PAD / 2 <= core[3]:
            x = start
            while x + BUMP_PAD / 2 <= core[2]:
                bumps.append({"net": net, "x": round(x, 3), "y": round(y, 3)})
                x += BUMP_PITCH
            y += BUMP_PITCH

    return {
        "design": "mcf",
        "die": die,
        "core": core,
        "spine": spine,
        "channel_um": CHANNEL,
        "slice_size": [width, height],
        "rows_halo": [TOP_ROWS_HALO_X, ROWS_HALO_Y],
        "routing_layers": ["M2", "M7"],
        "supply_layers": ["M8", "M9"],
        "bump_pitch_um": BUMP_PITCH,
        "bump_pad_um": BUMP_PAD,
        "bumps": bumps,
        "macros": macros,
        "halos": [],
        "blockages": blockages,
        "pins": pins,
    }


def write(path, text):
    """Leaves a file that is already up to date alone, so the flow does not redo the floorplan."""
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def write_tcl(plan, out):
    lines = ["set block [ord::get_db_block]", ""]

    lines.append("# MACROS")
    lines.append("proc macro_for {master role} {")
    lines.append("  set pattern [string map {_ {[_.]?} pair {pair[_.]?}} $role]")
    lines.append("  set found {}")
    lines.append("  foreach inst [[ord::get_db_block] getInsts] {")
    lines.append("    if {[[$inst getMaster] getName] ne $master} continue")
    lines.append("    if {$role eq \"\" || [regexp -nocase \"(^|\\[./\\])(u_)?$pattern\\[./\\]\" \"[$inst getName]/\"]} {")
    lines.append("      lappend found [$inst getName]")
    lines.append("    }")
    lines.append("  }")
    lines.append("  if {[llength $found] != 1} {")
    lines.append("    error \"floorplan: $master $role matches [llength $found] instances: $found\"")
    lines.append("  }")
    lines.append("  return [lindex $found 0]")
    lines.append("}")
    for macro in plan["macros"]:
        if "instance" in macro:
            name = "{" + macro["instance"] + "}"
        else:
            role = "" if macro["role"] == "disp_store" else macro["role"]
            name = f"[macro_for {macro['master']} {{{role}}}]"
        lines.append(f"place_macro -macro_name {name} -location {{{macro['x']} {macro['y']}}} "
                     f"-orientation {macro['orient']} -exact")
    lines.append("")

    if plan["halos"]:
        lines.append("# HALOS")
        lines.append("# Soft blockages keep placement off each macro's pin edge and leave the room to hold buffers.")
        # Hard halos keep global placement out and are made soft after it (flow/halos_soft.tcl), since
        # the detailed placer fails on the fixed end caps that lie under a hard blockage.
        kind = "" if plan.get("halos_hard") else "-soft "
        for halo in plan["halos"]:
            lines.append("create_blockage %s-region {%s}" % (kind, " ".join(str(v) for v in halo["box"])))
        lines.append("")
    if plan["blockages"]:
        lines.append("# CHANNELS")
        for blockage in plan["blockages"]:
            lines.append("create_blockage -region {%s}" % " ".join(str(v) for v in blockage["box"]))
        lines.append("")
    write(out / "macros.tcl", "\n".join(lines) + "\n")

    lines = []
    for pin in plan["pins"]:
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
                     f"-location {{{pin['x']} {pin['y']}}} -force_to_die_boundary")
    write(out / "pins.tcl", "\n".join(lines) + "\n")

    if "bumps" in plan:
        lines = [f"set bump_pad {plan['bump_pad_um']}", "set bumps {"]
        lines += [f"  {{{bump['net']} {bump['x']} {bump['y']}}}" for bump in plan["bumps"]]
        lines.append("}")
        write(out / "bumps.tcl", "\n".join(lines) + "\n")

    die = " ".join(str(v) for v in plan["die"])
    core = " ".join(str(v) for v in plan["core"])
    halo_x, halo_y = plan["rows_halo"]
    text = (f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n"
            f"export MACRO_ROWS_HALO_X = {halo_x}\nexport MACRO_ROWS_HALO_Y = {halo_y}\n")
    write(out / "floorplan.mk", text)
    write(out / "floorplan.json", json.dumps(plan, indent=1) + "\n")


def synthesized_area(report):
    """Cell area without macros from a cell usage report."""
    area = 0.0
    for line in pathlib.Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and "_ASAP7_75t_" in fields[2]:
            area += float(fields[1])
    return area


def main():
    parser = argparse.ArgumentParser(description="Writes the floorplan of mcf_slice or mcf for the flow.")
    parser.add_argument("design", choices=["mcf_slice", "mcf"])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--cells", help="cell usage report of the synthesized slice")
    parser.add_argument("--cell-area", type=float, help="cell area of the slice in um2")
    parser.add_argument("--slice-lef", type=pathlib.Path, help="abstract of the placed slice")
    parser.add_argument("--utilization", type=float, default=SLICE_UTILIZATION, help="starting utilization of the slice")
    parser.add_argument("--margins", type=float, nargs=4, metavar=("WEST", "SOUTH", "EAST", "NORTH"),
                        help="slice die edges to core edges in um")
    parser.add_argument("--hard-halos", action="store_true", help="halos block global placement")
    parser.add_argument("--strap-pitch", type=float, help="top strap pitch that the slice die and a channel span")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    if args.design == "mcf_slice":
        if args.cell_area is not None:
            area = args.cell_area
        elif args.cells:
            area = synthesized_area(args.cells)
        else:
            area = SLICE_CELL_AREA
        plan = slice_plan(area, args.utilization, args.margins, args.strap_pitch)
        if args.hard_halos:
            plan["halos_hard"] = True
    else:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", args.slice_lef.read_text(), re.M)
        plan = top_plan((float(size.group(1)), float(size.group(2))))
    write_tcl(plan, args.out)
    print(f"{plan['design']}: die {plan['die'][2]} x {plan['die'][3]} um, core {plan['core']}")


if __name__ == "__main__":
    main()
