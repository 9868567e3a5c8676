#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

from measure_common import MEASURE, SIGNOFF, SLICES, Unmeasured, finish, read_text, run

LIMIT = 0.32
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
# Taps, fill and decap are no logic, and stay out of both counts.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg"}
ESCAPED = re.compile(r"\\\S+")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?([A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(", re.S)


def modules(path):
    """{module: Counter of masters} of a structural netlist; any statement that is not understood stops the count."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # Escaped names may hold brackets and parentheses, and only the masters count, so they are replaced.
    text = ESCAPED.sub("escaped_name", text)

    found = {}
    body = None
    for statement in text.split(";"):
        statement = statement.strip()
        header = re.match(r"(?:.*\bendmodule\b)?\s*module\s+([A-Za-z_][\w$]*)", statement, re.S)
        if header:
            body = found.setdefault(header.group(1), collections.Counter())
            continue
        statement = re.sub(r"^endmodule\b", "", statement).strip()
        if not statement:
            continue
        if body is None:
            raise Unmeasured(f"{path}: text outside a module ({statement[:60]!r})")
        first = statement.split()[0]
        if first in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unmeasured(f"{path}: statement not understood ({statement[:60]!r})")
        body[match.group(1)] += 1
    if not found:
        raise Unmeasured(f"{path}: no module")
    return found


def split(counts, path):
    """Logic cells, SLVT cells and other masters of one module."""
    cells = fast = 0
    others = collections.Counter()
    for master, number in counts.items():
        if PHYSICAL.match(master):
            continue
        if KIT_CELL.search(master):
            cells += number
            fast += number if master.endswith("_SL") else 0
        else:
            others[master] += number
    if not cells:
        raise Unmeasured(f"{path}: no kit cells")
    return cells, fast, others


def measure(args):
    block = modules(args.block).get(args.block_module)
    if block is None:
        raise Unmeasured(f"{args.block}: no module {args.block_module}")
    top = modules(args.top).get(args.top_module)
    if top is None:
        raise Unmeasured(f"{args.top}: no module {args.top_module}")

    block_cells, block_fast, block_others = split(block, args.block)
    top_cells, top_fast, top_others = split(top, args.top)
    copies = top_others.pop(args.block_module, 0)
    if copies != SLICES:
        raise Unmeasured(f"{args.top}: {copies} instances of {args.block_module}, want {SLICES}")
    unknown = sorted(name for name in list(block_others) + list(top_others) if not name.startswith("fakeram7_"))
    if unknown:
        raise Unmeasured(f"masters that are neither kit cells nor memories: {', '.join(unknown[:5])}")

    cells = top_cells + copies * block_cells
    fast = top_fast + copies * block_fast
    share = fast / cells
    passed = share <= LIMIT
    text = (f"SLVT {share:.1%} of {cells:,} cells (limit {LIMIT:.0%}), slice {block_fast / block_cells:.1%} "
            f"of {block_cells:,} eight times, top {top_fast / top_cells:.1%} of {top_cells:,}")
    figures = {"slvt_share": share, "limit": LIMIT, "cells": cells, "slvt_cells": fast,
               "slice_cells": block_cells, "slice_slvt_cells": block_fast, "top_cells": top_cells,
               "top_slvt_cells": top_fast, "slices": copies}
    return finish("slvt_share", passed, text, figures, [args.block, args.top], args.out)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells over the top and its eight slices.")
    parser.add_argument("--block", type=pathlib.Path, default=SIGNOFF / "mcf_slice" / "layout" / "final.v")
    parser.add_argument("--top", type=pathlib.Path, default=SIGNOFF / "mcf" / "layout" / "final.v")
    parser.add_argument("--block-module", default="mcf_slice")
    parser.add_argument("--top-module", default="mcf")
    parser.add_argument("--out", type=pathlib.Path, default=MEASURE / "slvt_share.json")
    return run("slvt_share", measure, parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
