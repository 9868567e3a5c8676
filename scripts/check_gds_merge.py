#!/usr/bin/env python3
"""Fails where the merged GDS changed a cell that a block's GDS brings, as a cell of the same name does.

A merge unites the cells of one name, so shapes that both copies hold are counted once."""
import argparse
import sys

import klayout.db as db


def shapes(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        boxes = sorted({str(shape.bbox()) for shape in cell.shapes(index).each()})
        if boxes:
            found[(info.layer, info.datatype)] = boxes
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("merged")
    parser.add_argument("blocks", nargs="+")
    args = parser.parse_args()

    merged = db.Layout()
    merged.read(args.merged)
    changed = []
    compared = 0
    for path in args.blocks:
        block = db.Layout()
        block.read(path)
        if block.dbu != merged.dbu:
            sys.exit(f"gds merge: {path} has another database unit")
        for cell in block.each_cell():
            other = merged.cell(cell.name)
            if other is None:
                changed.append(f"{cell.name} of {path} is missing")
                continue
            compared += 1
            if shapes(block, cell) != shapes(merged, other):
                changed.append(f"{cell.name} of {path} differs in the merged GDS")
    for line in changed[:10]:
        print(f"gds merge: {line}")
    print(f"gds merge: {compared} cells compared, {len(changed)} changed")
    return 1 if changed or not compared else 0


if __name__ == "__main__":
    sys.exit(main())
