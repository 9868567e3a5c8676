#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
PORT = re.compile(rf"^port (\S+) (input|output|inout) (\S+) (?:none|({NUMBER}) ({NUMBER}))$")
CLOCK = re.compile(rf"^clock (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+)$")
END = re.compile(r"^end (\d+) ports$")


class ReportError(Exception):
    pass


def read_report(path):
    """Ports of one session's report as {name: (direction, clock, slack, credit)}, slack and credit None
    where the port has no path, and its clocks' mean arrivals."""
    ports = {}
    clocks = {}
    ended = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if ended is not None:
            raise ReportError(f"{where}: text after the end line")
        if not line.strip() or line.startswith("#"):
            continue
        if match := PORT.match(line):
            name, direction, clock, slack, credit = match.groups()
            if name in ports:
                raise ReportError(f"{where}: port {name} given twice")
            ports[name] = (direction, clock, *(None if value is None else float(value) for value in (slack, credit)))
        elif match := CLOCK.match(line):
            clocks[match.group(1)] = float(match.group(2))
        elif match := END.match(line):
            ended = int(match.group(1))
        else:
            raise ReportError(f"{where}: can't parse '{line}'")
    if ended is None:
        raise ReportError(f"{path}: no end line, so the report is cut short")
    if ended != len(ports) or not ports:
        raise ReportError(f"{path}: the end line counts {ended} ports, the report gives {len(ports)}")
    return ports, clocks


class Row:
    def __init__(self, direction, clock, model_clock, model, model_credit, layout, credit):
        self.direction = direction
        self.clock = clock
        self.model_clock = model_clock
        self.model = model
        self.layout = layout
        self.credit = credit
        self.difference = None
        self.net = None
        if model is not None and layout is not None:
            self.difference = model - layout
            self.net = (model - model_credit) - (layout - credit)


def compare(model_path, layout_path):
    """{port: Row} of one check, and the layout's mean clock arrivals."""
    model, _ = read_report(model_path)
    layout, arrivals = read_report(layout_path)
    only_model = sorted(set(model) - set(layout))
    only_layout = sorted(set(layout) - set(model))
    if only_model or only_layout:
        raise ReportError(
            f"ports differ between {model_path} and {layout_path}: "
            f"only in the model {only_model[:5]}{' ...' if len(only_model) > 5 else ''}, "
            f"only in the layout {only_layout[:5]}{' ...' if len(only_layout) > 5 else ''}")
    rows = {}
    for name, (direction, clock, slack, credit) in layout.items():
        model_direction, model_clock, model_slack, model_credit = model[name]
        if model_direction != direction:
            raise ReportError(f"{name} is an {model_direction} in the model and an {direction} in the layout")
        rows[name] = Row(direction, clock if clock != "-" else model_clock, model_clock,
                         model_slack, model_credit, slack, credit)
    return rows, arrivals


def text(value):
    return "none" if value is None else f"{value:.1f}"


def summarize(check, rows, arrivals):
    lines = []
    compared = {name: row for name, row in rows.items() if row.difference is not None}
    if not compared:
        return [f"{check}: no port has a slack on both sides"]
    by_clock = {}
    for name, row in compared.items():
        by_clock.setdefault(row.clock, {})[name] = row
    for clock, group in sorted(by_clock.items()):
        name = max(group, key=lambda key: abs(group[key].difference))
        row = group[name]
        net = max(group, key=lambda key: abs(group[key].net))
        arrival = f", mean arrival {arrivals[clock]:.1f} ps" if clock in arrivals else ""
        lines.append(f"{check} {clock}: {len(group)} ports{arrival}, largest difference {row.difference:+.1f} ps "
                     f"at {name} (model {text(row.model)}, layout {text(row.layout)}, CRPR credit {text(row.credit)}); "
                     f"without CRPR credit {group[net].net:+.1f} ps at {net}")
    one_sided = sorted(name for name, row in rows.items() if (row.model is None) != (row.layout is None))
    if one_sided:
        lines.append(f"{check}: {len(one_sided)} ports have a slack on one side only, such as {', '.join(one_sided[:4])}")
    crossed = sorted(name for name, row in compared.items() if row.model_clock not in ("-", row.clock))
    if crossed:
        lines.append(f"{check}: {len(crossed)} ports have their worst path on another clock in the model, "
                     f"such as {', '.join(crossed[:4])}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Tabulates port slacks of a timing model against its layout.")
    parser.add_argument("--setup", nargs=2, metavar=("MODEL", "LAYOUT"), required=True, help="SS reports")
    parser.add_argument("--hold", nargs=2, metavar=("MODEL", "LAYOUT"), required=True, help="FF reports")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()
    try:
        setup, setup_arrivals = compare(*args.setup)
        hold, hold_arrivals = compare(*args.hold)
    except (ReportError, OSError) as error:
        sys.exit(f"port slack: {error}")
    if set(setup) != set(hold):
        sys.exit("port slack: the SS and FF reports list different ports")

    header = ("port", "dir", "clock", "setup model", "setup layout", "setup CRPR", "setup diff",
              "hold model", "hold layout", "hold CRPR", "hold diff")
    table = [header]
    for name in sorted(setup, key=lambda key: [int(part) if part.isdigit() else part
                                               for part in re.split(r"(\d+)", key)]):
        row = setup[name]
        values = [text(value) for check in (row, hold[name])
                  for value in (check.model, check.layout, check.credit, check.difference)]
        table.append((name, row.direction, row.clock, *values))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    body = ["  ".join(cell.ljust(width) if column < 3 else cell.rjust(width)
                      for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in table]
    summary = summarize("setup SS", setup, setup_arrivals) + summarize("hold FF", hold, hold_arrivals)
    note = ["# slacks in ps; diff is the model's slack less the layout's, and CRPR the layout's credit in its slack"]
    pathlib.Path(args.out).write_text("\n".join(note + summary + [""] + body) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
