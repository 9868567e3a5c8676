#!/usr/bin/env python3
import os
import subprocess
import sys
import time

LOG_DIR = os.path.join("build", "ci")

STEPS = [
    ("model", ["make", "model-test"]),
    ("function-mcf", ["signoff", "run", "signoff/mcf.toml", "--only", "lock,design,bench,coverage,mutants",
                      "-j", "12", "--out", "build/ci/function-mcf"]),
    ("function-mcf_slice", ["signoff", "run", "signoff/mcf_slice.toml", "--only", "lock,design,bench",
                            "-j", "12", "--out", "build/ci/function-mcf_slice"]),
    ("function-mcf_eco1", ["make", "eco-bench", "JOBS=12"]),
    ("function-mcf_slice_1100", ["make", "grade-bench-slice", "JOBS=12"]),
    ("function-mcf_1100", ["make", "grade-bench", "JOBS=12"]),
    ("function-mcf_slice_compact", ["make", "compact-bench-slice", "JOBS=12"]),
    ("function-mcf_compact", ["make", "compact-bench", "JOBS=12"]),
    ("function-mcf_eco2", ["make", "eco2-bench", "JOBS=12"]),
    ("function-mcf_slice_lp", ["make", "lp-bench-slice", "JOBS=12"]),
    ("function-mcf_lp", ["make", "lp-bench", "JOBS=12"]),
    ("lp-checks-mcf_lp", ["make", "lp-bench-checks"]),
    ("unit-mcf_distributor", ["make", "units-bench-selftest"]),
    ("place-mcf_slice", ["make", "ci-slice-place"]),
    ("layout-check-mcf_slice", ["make", "ci-layout-check"]),
    ("equivalence-mcf_slice", ["make", "ci-slice-equiv"]),
    ("early-mcf_slice", ["make", "ci-slice-early"]),
    ("early-mcf", ["make", "ci-top-early"]),
    ("sources-mcf", ["make", "ci-top-sources"]),
    ("reset-and-scan", ["make", "ci-dft"]),
    ("check-selftests", ["make", "ci-selftest"]),
]


def run_step(name, command):
    log_path = os.path.join(LOG_DIR, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60.0
    with open(log_path) as log:
        tail = log.read().splitlines()[-25:]
    return result.returncode, minutes, tail


def main():
    os.makedirs(LOG_DIR, exist_ok=True)
    only = set(sys.argv[1:])
    passed = 0
    failed = 0
    for name, command in STEPS:
        if only and name not in only:
            continue
        code, minutes, tail = run_step(name, command)
        verdict = "PASS" if code == 0 else "FAIL"
        print(f"{verdict} {name} ({minutes:.1f} min): {' '.join(command)}", flush=True)
        if code == 0:
            passed += 1
        else:
            failed += 1
            for line in tail:
                print("    " + line)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
