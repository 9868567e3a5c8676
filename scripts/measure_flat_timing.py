#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

from measure_common import MEASURE, SLICES, Unmeasured, finish, read_text, run

SKEW_LIMIT_PS = 100.0
SESSIONS = ["func_SS", "func_FF", "shift_SS", "shift_FF"]
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
SINK_KINDS = ("top", "block", "memory")
FIELDS = ("session", "instances", "units", "setup", "hold", "unreached", "unannotated", "partially")


def number(text, path, what):
    """A finite number, since a slack of INF means that nothing was timed."""
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Unmeasured(f"{path}: {what} is {text!r}, not a finite number")
    return value


def read_session(path, session, copies):
    """Figures of one flat session as written by scripts/flat_timing.tcl, in ps."""
    if not path.is_file():
        raise Unmeasured(f"session {session} left no figures, see {path.with_suffix('.log')}")
    lines = read_text(path).splitlines()
    if not lines or lines[-1].strip() != "end":
        raise Unmeasured(f"{path}: the session did not finish")
    fields = {}
    sinks, arrivals, examples = {}, {}, {}
    for line in lines[:-1]:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "sinks" and len(words) == 3:
            sinks[words[1]] = int(number(words[2], path, "a sink count"))
        elif key == "arrival" and len(words) == 5:
            arrivals[(words[1], words[2])] = (number(words[3], path, "an arrival"), words[4])
        elif key in ("unreached_sink", "unannotated_driver", "partially_driver") and len(words) == 2:
            examples.setdefault(key, []).append(words[1])
        elif key in FIELDS:
            fields[key] = " ".join(words[1:])
        else:
            raise Unmeasured(f"{path}: line not understood ({line[:60]!r})")

    missing = [key for key in FIELDS if key not in fields]
    if missing:
        raise Unmeasured(f"{path}: no {', '.join(missing)}")
    if fields["session"] != session:
        raise Unmeasured(f"{path}: holds session {fields['session']}, want {session}")
    if fields["instances"] != str(copies):
        raise Unmeasured(f"{path}: {fields['instances']} slice instances linked, want {copies}")
    unit = re.match(r"time\s+(\S+)", fields["units"])
    if not unit or unit.group(1) not in TIME_UNITS:
        raise Unmeasured(f"{path}: time unit {fields['units']!r} not known")
    scale = TIME_UNITS[unit.group(1)]

    counts = {}
    for key in ("unreached", "unannotated", "partially"):
        if not fields[key].isdigit():
            raise Unmeasured(f"{path}: {key} count is {fields[key]!r}")
        counts[key] = int(fields[key])

    slack = {}
    for key, kind in (("setup", "max"), ("hold", "min")):
        match = re.fullmatch(rf"worst slack {kind} (\S+)", fields[key])
        if not match:
            raise Unmeasured(f"{path}: {key} slack not understood ({fields[key]!r})")
        slack[key] = number(match.group(1), path, f"{key} slack") * scale

    if set(sinks) != set(SINK_KINDS):
        raise Unmeasured(f"{path}: sink counts for {sorted(sinks)}, want {list(SINK_KINDS)}")
    if len(arrivals) != 4:
        raise Unmeasured(f"{path}: {len(arrivals)} of the 4 extreme arrivals")
    spreads = {}
    for edge in ("max", "min"):
        first, first_pin = arrivals[(edge, "first")]
        last, last_pin = arrivals[(edge, "last")]
        spreads[edge] = ((last - first) * scale, first_pin, last_pin)
    edge = max(spreads, key=lambda name: spreads[name][0])
    return {"setup_ps": slack["setup"], "hold_ps": slack["hold"], "skew_ps": spreads[edge][0],
            "earliest_sink": spreads[edge][1], "latest_sink": spreads[edge][2], "sinks": sinks,
            "unreached": counts["unreached"], "unannotated": counts["unannotated"] + counts["partially"],
            "examples": examples}


def measure(args):
    sessions = {name: read_session(args.sessions / f"{name}.txt", name, args.instances) for name in SESSIONS}

    problems = []
    bare = max(sessions, key=lambda name: sessions[name]["unannotated"])
    if sessions[bare]["unannotated"]:
        examples = sessions[bare]["examples"]
        names = examples.get("unannotated_driver", []) + examples.get("partially_driver", [])
        problems.append(f"{sessions[bare]['unannotated']:,} loaded drivers without whole parasitics in {bare} "
                        f"({', '.join(names[:2])})")
    lost = max(sessions, key=lambda name: sessions[name]["unreached"])
    if sessions[lost]["unreached"]:
        names = sessions[lost]["examples"].get("unreached_sink", [])
        problems.append(f"{sessions[lost]['unreached']:,} clk sinks without an arrival in {lost} ({', '.join(names[:2])})")
    for name, figures in sessions.items():
        empty = [kind for kind, count in figures["sinks"].items() if count == 0]
        if empty:
            problems.append(f"no {' or '.join(empty)} sinks on clk in {name}")

    setup = min(sessions, key=lambda name: sessions[name]["setup_ps"])
    hold = min(sessions, key=lambda name: sessions[name]["hold_ps"])
    skew = max(sessions, key=lambda name: sessions[name]["skew_ps"])
    worst = sessions[skew]
    sinks = sum(worst["sinks"].values())
    passed = (not problems and sessions[setup]["setup_ps"] >= 0 and sessions[hold]["hold_ps"] >= 0
              and worst["skew_ps"] <= SKEW_LIMIT_PS)
    text = (f"clk skew {worst['skew_ps']:.1f} ps over {sinks:,} sinks in {skew} (limit {SKEW_LIMIT_PS:.0f} ps), "
            f"setup {sessions[setup]['setup_ps']:+.1f} ps in {setup}, hold {sessions[hold]['hold_ps']:+.1f} ps "
            f"in {hold} (limit 0)")
    if problems:
        text += ", " + ", ".join(problems)
    figures = {"clock_skew_ps": worst["skew_ps"], "skew_limit_ps": SKEW_LIMIT_PS,
               "setup_slack_ps": sessions[setup]["setup_ps"], "hold_slack_ps": sessions[hold]["hold_ps"],
               "sessions": sessions}
    return finish("flat_timing", passed, text, figures, [args.sessions / f"{name}.txt" for name in SESSIONS],
                  args.out)


def main():
    parser = argparse.ArgumentParser(description="Judges the flat sessions of the top with its slices.")
    parser.add_argument("--sessions", type=pathlib.Path, default=MEASURE / "flat")
    parser.add_argument("--instances", type=int, default=SLICES)
    parser.add_argument("--out", type=pathlib.Path, default=MEASURE / "flat_timing.json")
    return run("flat_timing", measure, parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
