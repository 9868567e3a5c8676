#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SLICES = 8
SLICE_CHAINS = 4

parser = argparse.ArgumentParser(description="Chain lengths from the stitch reports, as an include for the scan shift bench.")
parser.add_argument("level", choices=["mcf_slice", "mcf"])
parser.add_argument("--report", type=pathlib.Path, required=True, help="stitch log of the level")
parser.add_argument("--slice-report", type=pathlib.Path, help="stitch log of the slice, for the top")
parser.add_argument("--output", type=pathlib.Path, required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"dft_chains: {message}")


def read_chains(path):
    if not path.is_file():
        fail(f"no stitch report at {path}")
    chain_line = re.compile(r"scan stitch: chain (\d+) on (\S+) holds (\d+) flops$")
    total_line = re.compile(r"scan stitch: (\d+) flops on (\d+) chains$")
    chains = {}
    total = None
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("scan stitch: "):
            continue
        if match := chain_line.match(line):
            bit, clock, length = int(match[1]), match[2], int(match[3])
            if bit in chains:
                fail(f"{path}: chain {bit} reported twice")
            chains[bit] = (clock, length)
        elif match := total_line.match(line):
            total = (int(match[1]), int(match[2]))
        elif re.match(r"scan stitch: \d+ scan flops on '\S+'$", line):
            continue
        else:
            fail(f"{path}: unparsed line: {line}")
    if total is None:
        fail(f"{path}: no summary line, the stitch did not finish")
    if total != (sum(length for _, length in chains.values()), len(chains)):
        fail(f"{path}: chains add up to {sum(l for _, l in chains.values())} flops on {len(chains)} chains, summary says {total}")
    return chains


own = read_chains(args.report)
if args.level == "mcf_slice":
    expected = set(range(SLICE_CHAINS))
    chains = own
else:
    if args.slice_report is None:
        fail("the top needs --slice-report")
    inner = read_chains(args.slice_report)
    if set(inner) != set(range(SLICE_CHAINS)):
        fail(f"slice chains {sorted(inner)}, expected 0..{SLICE_CHAINS - 1}")
    chains = dict(own)
    for index in range(SLICES):
        for bit in range(SLICE_CHAINS):
            chain = SLICE_CHAINS * index + bit
            if chain in chains:
                fail(f"top chain {chain} is its own, but belongs to u_slice{index}")
            chains[chain] = (f"u_slice{index}", inner[bit][1])
    expected = set(range(SLICES * SLICE_CHAINS + 2))
if set(chains) != expected:
    fail(f"chains {sorted(chains)}, expected {sorted(expected)}")

count = len(chains)
lengths = [chains[bit][1] for bit in range(count)]
owners = [chains[bit][0] for bit in range(count)]
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(
    f"localparam int CHAINS = {count};\n"
    f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
    f"localparam string OWNER [CHAINS] = '{{{', '.join(chr(34) + o + chr(34) for o in owners)}}};\n"
)
print(f"dft_chains: {args.level}: {count} chains, {sum(lengths)} flops, longest {max(lengths)}")
