#!/usr/bin/env python3
"""Nearest via shape on M4 inside each SRAM of a routed slice, measured from the SRAM's pin edge.

The SRAMs' pin squares reach 0.024 um in from the pin edge and the deck's M4 end-to-end spacing is
0.040 um, so a via whose M4 stands less than 0.064 um inside the edge can break it against a wire
that ends on a pin. Reads the final DEF for the macro places and the GDS beside it for the vias.
"""
import argparse
import pathlib
import re
import sys

import klayout.db as kdb

M4 = (40, 0)
PIN_DEPTH = 0.024
M4_END_SPACING = 0.040


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", type=pathlib.Path, help="routed slice GDS, with its DEF beside it")
    parser.add_argument("--lef-dir", type=pathlib.Path, required=True, help="folder of the SRAM LEFs")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(str(args.gds))
    top = layout.top_cell()
    m4 = layout.find_layer(*M4)
    if m4 is None:
        sys.exit("sram pin vias: the GDS has no M4")
    text = args.gds.with_suffix(".def").read_text()
    macros = re.findall(r"- (\S+) (fakeram7_\w+) \+ FIXED \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not macros:
        sys.exit("sram pin vias: no SRAM in the DEF")
    status = 0
    for name, master, x, y, orient in macros:
        lef = (args.lef_dir / f"{master}.lef").read_text()
        width, height = map(float, re.search(r"SIZE (\S+) BY (\S+)", lef).groups())
        x, y = int(x) / 1000, int(y) / 1000
        # Pins sit on the left edge of the unmirrored view.
        east = orient in ("FN", "MY")
        edge = x + width if east else x
        box = kdb.DBox(edge - 0.3, y, edge, y + height) if east else kdb.DBox(edge, y, edge + 0.3, y + height)
        shapes = top.begin_shapes_rec_touching(m4, box)
        depths = []
        while not shapes.at_end():
            if shapes.cell().name.startswith("VIA"):
                shape = shapes.shape().dbbox().transformed(shapes.dtrans())
                depth = round(edge - shape.right if east else shape.left - edge, 3)
                if depth >= 0:
                    depths.append(depth)
            shapes.next()
        nearest = min(depths) if depths else None
        short = nearest is not None and nearest - PIN_DEPTH < M4_END_SPACING
        status |= short
        shown = "none within 0.3 um" if nearest is None else f"{nearest:.3f} um"
        print(f"sram pin vias: {name} {orient}: nearest M4 via {shown}{'  SHORT' if short else ''}")
    print("sram pin vias: FAIL" if status else "sram pin vias: PASS")
    return status


if __name__ == "__main__":
    sys.exit(main())
