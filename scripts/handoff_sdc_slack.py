#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
OWN_SLACK = re.compile(rf"^slack\t(\S+)\t(\S+)\t({NUMBER})$")
OWN_PORT = re.compile(r"^port\t(\S+)\t(input|output|inout)$")
OWN_END = re.compile(r"^end (\d+) paths$")
SIGNOFF_SLACK = re.compile(rf"^slack\t(max|min)\t[^\t]+\t[01]\t({NUMBER})\t([^\t]+)\t([^\t]*)$")
SIGNOFF_PORT = re.compile(r"^port\t([^\t]+)\t(input|output|inout|tristate|bidirect)\t")


class ReportError(Exception):
    pass


class PortsDiffer(Exception):
    pass


def port_paths(paths, ports):
    """{port: {(end, start): slack}} of the paths that start or end at a port."""
    found = {}
    for end, start, slack in paths:
        for name in {end, start} & ports:
            found.setdefault(name, {})[(end, start)] = slack
    return found


def read_own(path):
    """Paths in ps of the hand-off session by port, and its delay side from the header."""
    paths = []
    ports = set()
    side = None
    ended = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if ended is not None:
            raise ReportError(f"{where}: text after the end line")
        if number == 1:
            header = line.split()
            if len(header) != 5 or header[0] != "#" or header[4] not in ("max", "min"):
                raise ReportError(f"{where}: can't parse the header '{line}'")
            side = header[4]
        elif match := OWN_SLACK.match(line):
            paths.append((match.group(1), match.group(2), float(match.group(3))))
        elif match := OWN_PORT.match(line):
            ports.add(match.group(1))
        elif match := OWN_END.match(line):
            ended = int(match.group(1))
        else:
            raise ReportError(f"{where}: can't parse '{line}'")
    if ended is None:
        raise ReportError(f"{path}: no end line, so the report is cut short")
    if ended != len(paths) or not paths:
        raise ReportError(f"{path}: the end line counts {ended} paths, the report gives {len(paths)}")
    return side, port_paths(paths, ports)


def read_signoff(path, side):
    """Paths in ps of one side of a sign-off timing session by port, from its facts file, and the
    worst slack at every endpoint."""
    paths = []
    ends = {}
    ports = set()
    ended = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        kind = line.split("\t", 1)[0]
        if kind == "slack":
            match = SIGNOFF_SLACK.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: can't parse '{line}'")
            if match.group(1) == side:
                paths.append((match.group(3), match.group(4), float(match.group(2)) * 1000))
                ends[match.group(3)] = min(paths[-1][2], ends.get(match.group(3), paths[-1][2]))
        elif kind == "port":
            match = SIGNOFF_PORT.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: can't parse '{line}'")
            ports.add(match.group(1))
        elif kind == "end":
            ended = True
    if not ended:
        raise ReportError(f"{path}: no end line, so the sign-off session stopped early")
    if not paths or not ports:
        raise ReportError(f"{path}: no {side} slack or no port")
    return port_paths(paths, ports), ends


def compare(check, own_path, signoff_path, side, tolerance):
    """Summary line and table rows of one corner; raises on a port that only one side has."""
    own_side, own = read_own(own_path)
    if own_side != side:
        raise ReportError(f"{own_path}: holds {own_side} paths, {check} needs {side}")
    signoff, ends = read_signoff(signoff_path, side)
    only_signoff = sorted(set(signoff) - set(own))
    if only_signoff:
        raise PortsDiffer(f"{check}: the hand-off times no path of {only_signoff[:5]}")
    rows = []
    for name, paths in signoff.items():
        lacking = sorted(set(paths) - set(own[name]))
        if lacking:
            raise PortsDiffer(f"{check}: the hand-off has no path from {lacking[0][1]} to {lacking[0][0]}")
        slack = min(own[name][pair] for pair in paths)
        rows.append((name, slack, min(paths.values()), slack - min(paths.values())))

    # Sign-off keeps only the worst path to each endpoint, so an input whose paths are nowhere the
    # worst has no slack of its own there. Its paths can be no worse than sign-off's endpoints.
    bounded = sorted(set(own) - set(signoff))
    for name in bounded:
        for (end, start), slack in own[name].items():
            if end not in ends:
                raise PortsDiffer(f"{check}: sign-off times no path of {name}, nor its endpoint {end}")
            if slack < ends[end] - tolerance:
                rows.append((name, slack, ends[end], slack - ends[end]))
    name, _, _, worst = max(rows, key=lambda row: abs(row[3]))
    over = [row for row in rows if abs(row[3]) > tolerance]
    summary = (f"{check}: {len(signoff)} ports, largest difference {worst:+.1f} ps at {name}, "
               f"{len(over)} over {tolerance:g} ps, {len(bounded)} inputs held to sign-off's endpoint slacks")
    return summary, over, [(check, *row) for row in rows]


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description="Compares port slacks of a hand-off SDC with those of sign-off. "
                                     "Exit status 1 is a miss, 2 a report that is missing or can't be read.")
    parser.add_argument("--name", required=True, help="level and mode, for the summary")
    parser.add_argument("--setup", nargs=2, metavar=("OWN", "SIGNOFF"), required=True, help="SS reports")
    parser.add_argument("--hold", nargs=2, metavar=("OWN", "SIGNOFF"), required=True, help="FF reports")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()
    summaries = []
    over = []
    table = []
    try:
        for check, (own, signoff), side in ((f"{args.name} setup SS", args.setup, "max"),
                                            (f"{args.name} hold FF", args.hold, "min")):
            summary, misses, rows = compare(check, own, signoff, side, args.tolerance)
            summaries.append(summary)
            over += [(check, *row) for row in misses]
            table += rows
    except PortsDiffer as error:
        print(f"sdc slack: {error}")
        sys.exit(1)
    except (ReportError, OSError) as error:
        print(f"sdc slack: {error}")
        sys.exit(2)

    table.sort(key=lambda row: (row[0], natural(row[1])))
    lines = ["# slacks in ps; diff is the hand-off's slack less sign-off's", *summaries, "",
             "check\tport\thand-off\tsign-off\tdiff"]
    lines += [f"{check}\t{name}\t{own:.1f}\t{signoff:.1f}\t{difference:+.1f}"
              for check, name, own, signoff, difference in table]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(summaries))
    over.sort(key=lambda row: -abs(row[4]))
    for check, name, own, signoff, difference in over[:10]:
        print(f"{check}: {name} differs by {difference:+.1f} ps (hand-off {own:.1f}, sign-off {signoff:.1f})")
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
