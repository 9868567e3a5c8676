import json
import math
import pathlib
import sys
import traceback

ROOT = pathlib.Path(__file__).resolve().parent.parent
MEASURE = ROOT / "build" / "measure"
SIGNOFF = ROOT / "build" / "signoff"
SLICES = 8


class Unmeasured(Exception):
    """An input that is missing, unreadable or incomplete, so the check cannot give a figure."""


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unmeasured(f"{path} is missing")
    return path.read_text(errors="replace")


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unmeasured(f"{path} is no JSON ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise Unmeasured(f"{path} has no checks")
    return report


def report_figure(report, path, check, name):
    """A figure of a sign-off check, taken only where that check ran."""
    if check in report.get("not_run", []) or check not in report["checks"]:
        raise Unmeasured(f"{path}: the {check} check did not run")
    figures = dict(report.get("figures", {}))
    for key, entry in report["checks"][check].get("figures", {}).items():
        figures.setdefault(key, entry.get("value") if isinstance(entry, dict) else entry)
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise Unmeasured(f"{path}: no figure {name} from the {check} check")
    return float(value)


def finish(name, passed, text, figures, inputs, out):
    """Prints the verdict line, writes NAME.json and gives the exit status."""
    verdict = "PASS" if passed else "FAIL"
    print(f"own-{name.replace('_', '-')}: {verdict} {text}")
    record = {"check": name, "verdict": verdict.lower(), "text": text, "figures": figures,
              "inputs": [str(path) for path in inputs]}
    write_record(out, record)
    return 0 if passed else 1


def write_record(out, record):
    out = pathlib.Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(record, indent=1) + "\n")


def run(name, measure, args):
    """Runs measure(args) and turns a missing input or a crash into a failed verdict."""
    try:
        return measure(args)
    except Unmeasured as error:
        reason = str(error)
    except Exception as error:
        traceback.print_exc(file=sys.stderr)
        reason = f"crashed ({type(error).__name__}: {error})"
    print(f"own-{name.replace('_', '-')}: FAIL not measured, {reason}")
    write_record(args.out, {"check": name, "verdict": "fail", "text": f"not measured, {reason}", "figures": {}})
    return 2
