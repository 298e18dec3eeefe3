#!/usr/bin/env python3
# ============================================================================
# label_range.py : build and run the label range test
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from memory_test import REPO, build

BENCH = REPO / "scripts/label_range.sv"
RUN_TIMEOUT = 120
SHOWN_FAILURES = 20


def run(binary, work):
    log = work / "label_range.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run([str(binary)], stdout=output, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT,
                                    cwd=work)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    lines = [line for line in log.read_text(errors="replace").splitlines() if line and not line.startswith("- ")]
    return log, lines, code


# A run is judged on its own lines: the bench's verdict last and no simulator
# error. A run that must fail has to end with the bench's count of failed
# labels, so that an abort or a hang never stands in for the check.
def judge(lines, code, expected_lines):
    if code is None:
        return False, f"timed out after {RUN_TIMEOUT} s"
    if code != 0:
        return False, f"exited with {code}"
    errors = [line for line in lines if line.startswith("%Error")]
    if errors:
        return False, errors[0]
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL): ", line)]
    if len(verdicts) != 1 or lines[-1] != verdicts[0]:
        return False, f"{len(verdicts)} verdict lines, the last line is '{lines[-1] if lines else ''}'"

    if expected_lines is None:
        return verdicts[0].startswith("PASS: "), verdicts[0]

    if not re.match(r"FAIL: \d+ of \d+ labels$", verdicts[0]):
        return False, f"the fault was not found ({verdicts[0]})"
    missing = [line for line in expected_lines if line not in lines]
    if missing:
        return False, f"missing '{missing[0]}'" + (f" and {len(missing) - 1} more" if len(missing) > 1 else "")
    return True, verdicts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(REPO / "build/checks/label_range/good"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--rtl", default=str(REPO / "rtl"))
    parser.add_argument("--expected", help="lines that a failing run must print")
    args = parser.parse_args()

    name = "label-range-bad" if args.expected else "label-range"
    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    expected_lines = None
    if args.expected:
        expected_lines = [line.strip() for line in Path(args.expected).read_text().splitlines() if line.strip()]
        if not expected_lines:
            print(f"{name}: FAIL, no line in {args.expected}")
            return 1

    rtl = Path(args.rtl).resolve()
    binary, note = build(work, max(1, min(args.jobs, 4)), rtl, harness=BENCH, top="label_range_tb",
                         name="label_range")
    print(f"build: {note} on {rtl} ({time.time() - started:.1f} s)")
    if binary is None:
        print(f"{name}: FAIL, {note}")
        return 1

    run_started = time.time()
    log, lines, code = run(binary, work)
    seconds = time.time() - run_started

    # Report
    # Failed checks beyond the first few stay in the log, where the expected
    # lines are looked up.
    failed_checks = 0
    for line in lines:
        failed_checks += line.startswith("FAIL label ")
        if not line.startswith("FAIL label ") or failed_checks <= SHOWN_FAILURES:
            print(line)
    if failed_checks > SHOWN_FAILURES:
        print(f"... {failed_checks - SHOWN_FAILURES} more failed checks in {log}")

    passed, reason = judge(lines, code, expected_lines)
    total = time.time() - started
    if not passed:
        print(f"{name}: FAIL, {reason} (run {seconds:.1f} s, {total:.0f} s in all)")
        return 1
    if expected_lines is not None:
        print(f"{name}: PASS, the check failed with each of {len(expected_lines)} expected lines"
              f" (run {seconds:.1f} s, {total:.0f} s in all)")
    else:
        print(f"{name}: PASS, {reason[6:]} gave the specified result (run {seconds:.1f} s, {total:.0f} s in all)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{'label-range-bad' if '--expected' in sys.argv else 'label-range'}: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
