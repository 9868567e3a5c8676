#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys

HEADING = re.compile(r"^#\s+([A-Z][A-Z0-9 ]+)\s*$")


def config_sections(path):
    """Lines of a config.mk under each capitalized heading; those above the first go under DESIGN."""
    sections = {"DESIGN": []}
    current = "DESIGN"
    for line in pathlib.Path(path).read_text().splitlines():
        match = HEADING.match(line)
        if match:
            current = match.group(1).strip()
            sections.setdefault(current, [])
            continue
        if line.strip() and not line.lstrip().startswith("#"):
            sections[current].append(line.strip())
    return sections


def digest(args):
    total = hashlib.sha256()
    for name in args.files:
        path = pathlib.Path(name)
        total.update(f"file {path.name}\n".encode())
        if not path.exists():
            sys.exit(f"stamp: input {name} is missing")
        total.update(hashlib.sha256(path.read_bytes()).hexdigest().encode())
    for spec in args.sections:
        config, _, names = spec.partition(":")
        sections = config_sections(config)
        for name in names.split(","):
            lines = sections.get(name.replace("_", " "), [])
            total.update(f"section {name}\n".encode())
            total.update("\n".join(lines).encode())
    for text in args.text:
        total.update(f"text {text}\n".encode())
    return total.hexdigest()


def check(args):
    stamp = pathlib.Path(args.stamp)
    value = digest(args)
    outputs_present = all(pathlib.Path(name).exists() for name in args.outputs)
    if stamp.exists() and stamp.read_text().strip() == value and outputs_present:
        return 0
    if stamp.exists():
        stamp.unlink()
    stamp.parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(f"{stamp}.next").write_text(value + "\n")
    return 1


def commit(args):
    stamp = pathlib.Path(args.stamp)
    pathlib.Path(f"{stamp}.next").rename(stamp)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Tells by content whether a stage of the flow must run again.")
    parser.add_argument("action", choices=["check", "commit"])
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[], help="inputs compared by content")
    parser.add_argument("--sections", nargs="*", default=[], help="CONFIG:NAME,NAME sections of a config.mk")
    parser.add_argument("--text", nargs="*", default=[], help="settings given on the command line")
    parser.add_argument("--outputs", nargs="*", default=[], help="results that must exist")
    args = parser.parse_args()
    sys.exit(check(args) if args.action == "check" else commit(args))


if __name__ == "__main__":
    main()
