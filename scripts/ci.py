#!/usr/bin/env python3
import os
import subprocess
import sys
import threading
import time

LOG_DIR = os.path.join("build", "ci")

# The copy of the delivered die's sources is made once, ahead of the lanes, which then only read it.
SETUP = [
    ("sources-mcf_lp", ["make", "lp-sources"]),
]

# LANES
# The two lanes run side by side. The mutants are the longest step, so the function lane runs them
# alone with 8 jobs, and the layout lane takes the shorter bench runs once its layout steps are done.
LANES = {
    "layout": [
        ("place-mcf_slice_lp", ["make", "ci-lp-slice-place"]),
        ("layout-check-mcf_slice_lp", ["make", "ci-lp-layout-check"]),
        ("placed-selftest-mcf_slice_lp", ["make", "ci-lp-placed-selftest"]),
        ("equivalence-mcf_slice_lp", ["make", "ci-lp-slice-equiv"]),
        ("early-mcf_slice_lp", ["make", "ci-lp-slice-early", "JOBS=4"]),
        ("early-mcf_lp", ["make", "ci-lp-top-early", "JOBS=4"]),
        ("reset-and-scan-mcf_lp", ["make", "ci-lp-dft"]),
        ("function-mcf_slice_lp", ["make", "lp-bench-slice", "JOBS=6"]),
        ("lp-checks-mcf_lp", ["make", "lp-bench-checks"]),
        ("unit-mcf_distributor", ["make", "units-bench-selftest"]),
        ("check-selftests", ["make", "ci-selftest"]),
    ],
    "function": [
        ("model", ["make", "model-test"]),
        ("function-mcf_lp", ["make", "lp-function", "JOBS=8"]),
    ],
}


def run_step(name, command):
    log_path = os.path.join(LOG_DIR, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60.0
    with open(log_path) as log:
        tail = log.read().splitlines()[-25:]
    return result.returncode, minutes, tail


class Results:
    def __init__(self):
        self.lock = threading.Lock()
        self.passed = 0
        self.failed = 0

    def report(self, lane, name, command, code, minutes, tail):
        with self.lock:
            verdict = "PASS" if code == 0 else "FAIL"
            print(f"{verdict} {name} ({lane}, {minutes:.1f} min): {' '.join(command)}", flush=True)
            if code == 0:
                self.passed += 1
            else:
                self.failed += 1
                for line in tail:
                    print("    " + line, flush=True)


def run_lane(lane, steps, only, results):
    for name, command in steps:
        if only and name not in only:
            continue
        code, minutes, tail = run_step(name, command)
        results.report(lane, name, command, code, minutes, tail)


def main():
    os.makedirs(LOG_DIR, exist_ok=True)
    only = set(sys.argv[1:])
    results = Results()
    start = time.time()
    run_lane("setup", SETUP, set(), results)
    lanes = [threading.Thread(target=run_lane, args=(lane, steps, only, results)) for lane, steps in LANES.items()]
    for thread in lanes:
        thread.start()
    for thread in lanes:
        thread.join()
    minutes = (time.time() - start) / 60.0
    print(f"{results.passed} passed, {results.failed} failed in {minutes:.1f} min")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
