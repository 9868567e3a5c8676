#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Write the kit's ASAP7 cell models under the flavours that the netlists use.")
parser.add_argument("kit", type=pathlib.Path, help="folder of the kit's RVT behavioural models")
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--flavour", action="append", required=True, help="cell name suffix, such as L or SL")
args = parser.parse_args()

# The flavours differ in timing only, so each is the RVT model under another name. Physical cells
# (taps, fill, decap) come from the kit's empty modules.
sources = sorted(args.kit.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [args.kit / "empty.v"]
missing = [str(path) for path in sources if not path.is_file()]
if len(sources) < 2 or missing:
    sys.exit(f"dft_cells: cell models missing in {args.kit}: {' '.join(missing) or 'no RVT files'}")

models = [path.read_text() for path in sources]
count = sum(len(re.findall(r"^module \w+_ASAP7_75t_R\b", text, re.M)) for text in models)
if count == 0:
    sys.exit(f"dft_cells: no cell modules in {args.kit}")

with args.output.open("w") as out:
    for flavour in args.flavour:
        for path, text in zip(sources, models):
            out.write(f"// {path} as _ASAP7_75t_{flavour}\n")
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            out.write("\n")
print(f"dft_cells: {count} cells from {len(sources)} files, flavours {' '.join(args.flavour)}")
