#!/usr/bin/env python3
# ============================================================================
# run_ci.py: continuous-integration steps and their verdicts
# ============================================================================

import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

LEVELS = ["forwarding", "timekeeping", "helsingor"]
LOG_DIR = "build/ci"


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

def signoff_function(level):
    checks = "lock,design,bench,coverage,mutants"
    return f"signoff run signoff/{level}.toml --only {checks} --out {LOG_DIR}/signoff_{level}"


PLACED = "build/flow/{level}/results/ihp-sg13g2/{level}/base/3_place.odb"
SYNTHESIZED = "build/flow/{level}/results/ihp-sg13g2/{level}/base/1_2_yosys.v"


def early(level, database):
    return f"signoff run signoff/{level}.toml --early {database}"


# Steps of one group run side by side; groups run in order.
GROUPS = [
    [
        # name, command, expected outcome, time-out in seconds
        ("function_forwarding", signoff_function("forwarding"), "pass", 5400),
        ("function_timekeeping", signoff_function("timekeeping"), "pass", 5400),
        ("function_helsingor", signoff_function("helsingor"), "pass", 5400),
        ("place_partitions", "make ci-place-forwarding ci-views", "pass", 3600),
        ("synth_helsingor", "make synth-helsingor", "pass", 3600),
        ("model_selftest", "python3 model/test_model.py", "pass", 300),
        ("own_checks", "make -k check-xcheck-rtl check-xcheck-bad-input check-em-bad-input "
                       "check-ir-sum-bad-input check-utilization-bad-input check-mbist-faults "
                       "check-mbist-faults-bad-input check-timekeeping-units "
                       "check-timekeeping-units-bad-input check-clock-switch check-clock-switch-bad-input "
                       "check-antenna-gds-bad-input check-topmetal-space-bad-input",
         "pass", 1200),
    ],
    [
        ("floorplan_forwarding", "make check-floorplan-forwarding", "pass", 600),
        ("floorplan_bad_input", "make check-floorplan-bad-input", "pass", 600),
        ("ci_checks_bad_input", "make ci-checks-bad-input", "pass", 900),
        ("early_forwarding", early("forwarding", PLACED.format(level="forwarding")), "pass", 1800),
        ("early_timekeeping", early("timekeeping", PLACED.format(level="timekeeping")), "pass", 1800),
        ("early_helsingor", early("helsingor", SYNTHESIZED.format(level="helsingor")), "pass", 1800),
    ],
]


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def run_step(name, command, expected, timeout):
    log_path = os.path.join(LOG_DIR, name + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.time() - start
    if code is None:
        verdict = False
        detail = f"timed out after {timeout} s"
    elif expected == "pass":
        verdict = code == 0
        detail = f"exit {code}"
    else:
        verdict = code != 0
        detail = f"exit {code}, a failure was expected"
    return verdict, detail, seconds, log_path


def tail(path, lines):
    with open(path, errors="replace") as handle:
        return handle.readlines()[-lines:]


def main():
    os.makedirs(LOG_DIR, exist_ok=True)
    only = set(sys.argv[1:])
    passed = 0
    failed = 0
    for group in GROUPS:
        steps = [step for step in group if not only or step[0] in only]
        with ThreadPoolExecutor(max_workers=max(1, len(steps))) as pool:
            results = list(pool.map(lambda step: (step, run_step(*step)), steps))
        for (name, command, _expected, _timeout), (verdict, detail, seconds, log_path) in results:
            print(f"---- {name}: {command}")
            for line in tail(log_path, 12):
                print("   " + line.rstrip())
            status = "PASS" if verdict else "FAIL"
            print(f"{status} {name} ({detail}, {seconds:.0f} s)", flush=True)
            if verdict:
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
