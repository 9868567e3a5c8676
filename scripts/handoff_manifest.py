#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] ([^\s\[\]]+)\]$")


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def entry(path, name):
    return {"name": name, "bytes": path.stat().st_size, "sha256": digest(path)}


def sourced(path, repo):
    """The files that an SDC reads, itself first, in the order of its source lines."""
    found = [path]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = SOURCE.match(line)
        if not match:
            continue
        argument = match.group(1)
        if beside := BESIDE.match(argument):
            target = path.parent / beside.group(1)
        elif re.fullmatch(r"[^\s\[\]${}\"]+", argument):
            target = pathlib.Path(argument)
            target = target if target.is_absolute() else repo / target
        else:
            sys.exit(f"handoff manifest: {path}:{number}: can't tell which file '{argument}' names")
        if not target.is_file():
            sys.exit(f"handoff manifest: {path}:{number}: {target} does not exist")
        found += [item for item in sourced(target.resolve(), repo) if item not in found]
    return found


def copy_modes(config, repo, folder):
    """Copies each mode's SDC and the project files that it sources; files outside the project are only listed."""
    modes = tomllib.loads(config.read_text()).get("mode", [])
    if not modes:
        sys.exit(f"handoff manifest: {config} names no [[mode]]")
    listed = {}
    external = {}
    for mode in modes:
        names = []
        for sdc in mode.get("sdc", []):
            for path in sourced((repo / sdc).resolve(), repo):
                if path.is_relative_to(repo):
                    name = path.relative_to(repo).as_posix()
                    (folder / name).parent.mkdir(parents=True, exist_ok=True)
                    shutil.copyfile(path, folder / name)
                else:
                    name = path.as_posix()
                    external[name] = {"path": name, "bytes": path.stat().st_size, "sha256": digest(path)}
                names.append(name)
        if not names:
            sys.exit(f"handoff manifest: mode {mode.get('name')} of {config} lists no SDC")
        listed[mode["name"]] = names
    return listed, list(external.values())


def resolved_modes(design, modes, folder, corner=""):
    """Each mode's SDC as the timer wrote it, which needs no other file: for setup at SS, or with
    corner 'ff.' for hold at FF."""
    found = {}
    for mode in modes:
        name = f"constraints/{design}.{mode}.{corner}resolved.sdc"
        if not (folder / name).is_file():
            sys.exit(f"handoff manifest: {folder / name} does not exist")
        found[mode] = name
    return found


def git(repo, *args):
    return subprocess.run(["git", "-C", str(repo), *args], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description="Copies a level's mode constraints into its hand-off and lists every file.")
    parser.add_argument("design")
    parser.add_argument("--folder", required=True, help="the level's hand-off folder")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--repo", required=True)
    parser.add_argument("--source", nargs="*", default=[], help="layout files that the hand-off was written from")
    args = parser.parse_args()
    repo = pathlib.Path(args.repo).resolve()
    folder = pathlib.Path(args.folder)

    modes, external = copy_modes(repo / args.config, repo, folder)
    resolved = resolved_modes(args.design, modes, folder)
    resolved_hold = resolved_modes(args.design, modes, folder, "ff.")

    changes = git(repo, "status", "--porcelain").splitlines()
    files = [entry(path, path.relative_to(folder).as_posix()) for path in sorted(folder.rglob("*"))
             if path.is_file() and path.name != "MANIFEST.json"]
    manifest = {
        "design": args.design,
        "commit": git(repo, "rev-parse", "HEAD").strip(),
        "work_tree_clean": not changes,
        "work_tree_changes": changes,
        "modes": modes,
        "resolved_modes": resolved,
        "resolved_modes_hold_ff": resolved_hold,
        "external": external,
        "from": [entry(pathlib.Path(path), str(pathlib.Path(path).resolve())) for path in args.source],
        "files": files,
    }
    (folder / "MANIFEST.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"handoff {args.design}: {len(files)} files, commit {manifest['commit'][:12]}"
          f"{'' if not changes else f', work tree has {len(changes)} changes'}")


if __name__ == "__main__":
    main()
