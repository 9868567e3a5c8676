#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import struct
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MANIFEST = ROOT / "runs" / "released_views.json"
SLICE = "flow/mcf_slice/results/asap7/mcf_slice/base"
SLICE_ABSTRACT = "flow/mcf_slice/abstract"
TOP = "flow/mcf/results/asap7/mcf/base"
TOP_ECO = "flow/mcf/results/asap7/mcf/eco1"
VIEWS = [
    f"{SLICE}/6_final.def", f"{SLICE}/6_final.gds", f"{SLICE}/6_final.v",
    f"{SLICE_ABSTRACT}/mcf_slice.lef", f"{SLICE_ABSTRACT}/mcf_slice_ss.lib",
    f"{SLICE_ABSTRACT}/mcf_slice_tt.lib", f"{SLICE_ABSTRACT}/mcf_slice_ff.lib",
    f"{TOP}/6_final.def", f"{TOP}/6_final.gds", f"{TOP}/6_final.v",
    f"{TOP_ECO}/6_final.def", f"{TOP_ECO}/6_final.gds", f"{TOP_ECO}/6_final.v",
]
# The 1.1 GHz grade of release 1.2, built beside them.
GRADE_SLICE = "flow-1100/mcf_slice/results/asap7/mcf_slice/base"
GRADE_ABSTRACT = "flow-1100/mcf_slice/abstract"
GRADE_TOP = "flow-1100/mcf/results/asap7/mcf/base"
VIEWS += [
    f"{GRADE_SLICE}/6_final.def", f"{GRADE_SLICE}/6_final.gds", f"{GRADE_SLICE}/6_final.v",
    f"{GRADE_ABSTRACT}/mcf_slice.lef", f"{GRADE_ABSTRACT}/mcf_slice_ss.lib",
    f"{GRADE_ABSTRACT}/mcf_slice_tt.lib", f"{GRADE_ABSTRACT}/mcf_slice_ff.lib",
    f"{GRADE_TOP}/6_final.def", f"{GRADE_TOP}/6_final.gds", f"{GRADE_TOP}/6_final.v",
]
# The compact derivative of release 1.3, the start of the metal-only ECO of release 1.4.
COMPACT_SLICE = "flow-compact/mcf_slice/results/asap7/mcf_slice/base"
COMPACT_ABSTRACT = "flow-compact/mcf_slice/abstract"
COMPACT_TOP = "flow-compact/mcf/results/asap7/mcf/base"
VIEWS += [
    f"{COMPACT_SLICE}/6_final.def", f"{COMPACT_SLICE}/6_final.gds", f"{COMPACT_SLICE}/6_final.v",
    f"{COMPACT_ABSTRACT}/mcf_slice.lef", f"{COMPACT_ABSTRACT}/mcf_slice_ss.lib",
    f"{COMPACT_ABSTRACT}/mcf_slice_tt.lib", f"{COMPACT_ABSTRACT}/mcf_slice_ff.lib",
    f"{COMPACT_TOP}/6_final.def", f"{COMPACT_TOP}/6_final.gds", f"{COMPACT_TOP}/6_final.v",
]
# The metal-only ECO of release 1.4 on that compact top.
ECO2_TOP = "flow-compact/mcf/results/asap7/mcf/eco2"
VIEWS += [f"{ECO2_TOP}/6_final.def", f"{ECO2_TOP}/6_final.gds", f"{ECO2_TOP}/6_final.v"]
BYTES = "bytes"
GDS = "gds records, dates zeroed"
DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def gds_digest(path):
    data = bytearray(path.read_bytes())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"malformed GDS: record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"malformed GDS: record of length {length} at byte {offset}")
        if kind in DATED_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return hashlib.sha256(data).hexdigest()


def digest(path, method):
    if method == GDS:
        return gds_digest(path)
    if method == BYTES:
        with open(path, "rb") as handle:
            return hashlib.file_digest(handle, "sha256").hexdigest()
    raise ValueError(f"unknown method {method!r}")


def check(build, manifest):
    try:
        files = json.loads(manifest.read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        print(f"released views: cannot read {manifest}: {error}")
        return 1
    if not files:
        print(f"released views: {manifest} lists no files")
        return 1

    failed = []
    for name, entry in files.items():
        path = build / name
        try:
            found = digest(path, entry["method"])
        except FileNotFoundError:
            problem = "missing"
        except (OSError, ValueError, KeyError) as error:
            problem = f"cannot be hashed: {error}"
        else:
            problem = None if found == entry.get("sha256") else f"changed, sha256 {found}"
        if problem:
            failed.append(name)
            print(f"FAIL  {name}: {problem}")
        else:
            print(f"pass  {name}")
    print(f"released views: {len(files)} files in {build}, {len(files) - len(failed)} unchanged, "
          f"{len(failed)} failed")
    return 1 if failed else 0


def write(build, manifest, source):
    files = {}
    for name in VIEWS:
        method = GDS if name.endswith(".gds") else BYTES
        files[name] = {"method": method, "sha256": digest(build / name, method)}
        print(f"{files[name]['sha256']}  {name}")
    record = {
        "generated_by": "scripts/released_views.py write",
        "build": source,
        "files": files,
    }
    manifest.write_text(json.dumps(record, indent=2) + "\n")
    print(f"released views: {len(files)} files written to {manifest}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hashes of the released builds' final views.")
    parser.add_argument("mode", choices=["check", "write"])
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build")
    parser.add_argument("--manifest", type=pathlib.Path, default=MANIFEST)
    parser.add_argument("--source", help="the build that write records, as the manifest names it")
    args = parser.parse_args()

    if args.mode == "check":
        return check(args.build, args.manifest)
    if not args.source:
        parser.error("write needs --source")
    return write(args.build, args.manifest, args.source)


if __name__ == "__main__":
    sys.exit(main())
