#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
CLOCK = re.compile(r"^(\s*)create_clock\s.*-name\s+(\S+)")
CLOCK_SOURCE = re.compile(r"\s+\[get_(?:ports|pins) [^\]]+\]\s*$")
ARRIVAL = re.compile(r"\[at_mean_arrival (\S+)\]")
NUMBER = r"(-?\d+(?:\.\d+)?)"
REFERENCE = re.compile(rf"^clock (\S+) {NUMBER} {NUMBER} {NUMBER} (\S+)$")


class RewriteError(Exception):
    pass


def read_references(report):
    """{clock: (mean, early, late, register pin)} from the layout's report."""
    references = {}
    for line in pathlib.Path(report).read_text().splitlines():
        if match := REFERENCE.match(line):
            references[match.group(1)] = match.groups()[1:]
    if not references:
        raise RewriteError(f"{report}: no clock line")
    return references


def rewrite(path, folder, references, written):
    """Copies the SDC at path into folder with its budgets on board clocks, and the files it sources beside it."""
    path = pathlib.Path(path)
    if path.name in written:
        return
    written.add(path.name)
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := SOURCE.match(line):
            rewrite(path.parent / match.group(1), folder, references, written)
        if match := CLOCK.match(line):
            indent, name = match.groups()
            if name not in references:
                raise RewriteError(f"{path}:{number}: the layout's report gives no reference arrival for {name}")
            mean, early, late, pin = references[name]
            board, count = CLOCK_SOURCE.subn("", line)
            if not count:
                raise RewriteError(f"{path}:{number}: can't find the source of {name} in '{line}'")
            lines += [line,
                      f"{indent}# The model has no register for at_mean_arrival, so {name}'s port budgets count from the virtual",
                      f"{indent}# clock {name}_board. Its latency is the layout's clock arrival at {pin},",
                      f"{indent}# the register at_mean_arrival picks there, early and late about the mean of {mean} ps.",
                      board.replace(f"-name {name}", f"-name {name}_board", 1),
                      f"{indent}set_clock_latency -min {early} [get_clocks {name}_board]",
                      f"{indent}set_clock_latency -max {late} [get_clocks {name}_board]"]
            continue
        for found in ARRIVAL.finditer(line):
            if found.group(1) not in references:
                raise RewriteError(f"{path}:{number}: at_mean_arrival of {found.group(1)}, which is no clock of the layout's report")
        line = ARRIVAL.sub(lambda found: f"[list -clock {found.group(1)}_board]", line)
        if re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line.split("#")[0]):
            raise RewriteError(f"{path}:{number}: can't move '{line.strip()}' onto a board clock")
        lines.append(line)
    (folder / path.name).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Copies a mode SDC for the timing model, with port budgets on board clocks.")
    parser.add_argument("sdc", help="mode SDC")
    parser.add_argument("--report", required=True, help="the layout's port report, with its mean clock arrivals")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        rewrite(args.sdc, folder, read_references(args.report), set())
    except (RewriteError, OSError) as error:
        sys.exit(f"board sdc: {error}")
    print(f"board sdc: {folder / pathlib.Path(args.sdc).name}")


if __name__ == "__main__":
    main()
