#!/usr/bin/env python3
# ============================================================================
# memory_test.py : build and run the table march test
# ============================================================================

import argparse
import concurrent.futures
import fcntl
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SRAM_VERILOG = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
CASES = REPO / "tests/cases/memory_faults"
HARNESS = REPO / "scripts/memory_test.sv"
RUN_TIMEOUT = 300

# Table sizes and backgrounds of the march test
TABLE_WORDS = [512, 256, 512, 512, 512, 512, 512, 512, 512]
BACKGROUNDS = [6, 5, 6, 6, 6, 6, 6, 6, 6]


def expected_counts():
    reads = sum(words * (4 + 1 + 2 * count + 1) for words, count in zip(TABLE_WORDS, BACKGROUNDS))
    writes = sum(words * (1 + 4 + 2 * count) for words, count in zip(TABLE_WORDS, BACKGROUNDS))
    return reads, writes


# Sources in the order of the design's list, from the chosen RTL folder
def sources(rtl, harness=HARNESS):
    design = json.loads((REPO / "design.json").read_text())
    models = [SRAM_VERILOG / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              SRAM_VERILOG / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
              SRAM_VERILOG / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              REPO / "tb/kit_cells.sv"]
    return models + [rtl / Path(path).name for path in design["files"]] + [harness]


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The binary is reused when the tool version, the command and every source
# are unchanged. A lock keeps two targets of one make run from building at
# once.
def build(work, jobs, rtl, harness=HARNESS, top="memory_test_tb", name="memory_test"):
    files = sources(rtl, harness)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        return None, f"missing {', '.join(missing)}"
    if shutil.which("verilator") is None:
        return None, "verilator not found"

    objects = work / "obj"
    binary = objects / name
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--top-module", top, "--Mdir", str(objects), "-o", name,
               "-j", str(jobs), "--output-groups", str(jobs), "--output-split-cfuncs", "1000", *map(str, files)]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True, timeout=60).stdout
    digest = hashlib.sha256(version.encode())
    digest.update("\0".join(command).encode())
    for path in files:
        digest.update(path.read_bytes())
    stamp = work / "build.stamp"

    with open(work / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
            return binary, "reused, sources unchanged"
        stamp.unlink(missing_ok=True)
        shutil.rmtree(objects, ignore_errors=True)
        with open(work / "build.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=900, cwd=REPO)
        if result.returncode != 0 or not binary.is_file():
            return None, f"verilator failed (see {work / 'build.log'})"
        stamp.write_text(digest.hexdigest())
    return binary, "built"


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def fault_cases():
    cases = []
    for folder in sorted(path for path in CASES.iterdir() if path.is_dir()):
        args = folder / "args.txt"
        expected = folder / "expected.txt"
        if not args.is_file() or not expected.is_file():
            raise FileNotFoundError(f"case {folder.name} needs args.txt and expected.txt")
        lines = [line.strip() for line in expected.read_text().splitlines() if line.strip()]
        cases.append((folder.name, args.read_text().split(), lines))
    if not cases:
        raise FileNotFoundError(f"no case in {CASES}")
    return cases


def run(binary, work, name, plusargs):
    log = work / f"{name}.log"
    started = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run([str(binary), *plusargs], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT, cwd=work)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    return log.read_text(errors="replace"), code, time.time() - started


# A run is judged on its own lines: one verdict, the reads and writes of the
# whole algorithm, and no simulator error.
def judge(text, code, expected_lines):
    lines = text.splitlines()
    if code is None:
        return False, f"timed out after {RUN_TIMEOUT} s"
    if code != 0:
        return False, f"exited with {code}"
    errors = [line for line in lines if line.startswith("%Error")]
    if errors:
        return False, errors[0]
    verdicts = [line for line in lines if re.match(r"MEMTEST (PASS|FAIL): ", line)]
    if len(verdicts) != 1:
        return False, f"{len(verdicts)} verdict lines"
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    if "memtest_table_reads" not in figures or "memtest_table_writes" not in figures:
        return False, f"the test did not finish ({verdicts[0]})"
    reads, writes = expected_counts()
    if figures["memtest_table_reads"] != str(reads) or figures["memtest_table_writes"] != str(writes):
        return False, (f"{figures['memtest_table_reads']} reads and {figures['memtest_table_writes']} writes,"
                       f" not {reads} and {writes}")

    report = [line for line in lines if line.startswith("MEMTEST ")]
    if expected_lines is None:
        if not verdicts[0].startswith("MEMTEST PASS: ") or len(report) != 1:
            return False, verdicts[0]
        return True, verdicts[0]

    if not verdicts[0].startswith("MEMTEST FAIL: "):
        return False, f"the fault was not found ({verdicts[0]})"
    missing = [line for line in expected_lines if line not in report]
    unexpected = [line for line in report if line not in expected_lines]
    if missing:
        return False, f"missing '{missing[0]}'" + (f" and {len(missing) - 1} more" if len(missing) > 1 else "")
    if unexpected:
        return False, f"unexpected '{unexpected[0]}'" + (f" and {len(unexpected) - 1} more" if len(unexpected) > 1 else "")
    if report != expected_lines:
        return False, "report lines out of order"
    return True, verdicts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(REPO / "build/checks/memory_test"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--rtl", default=str(REPO / "rtl"), help="RTL folder, e.g. stepping A1's patched copy")
    parser.add_argument("--faults", action="store_true", help="run the fault cases, each of which must fail")
    args = parser.parse_args()

    name = "memory-test-bad" if args.faults else "memory-test"
    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    jobs = max(1, min(args.jobs, 4))

    try:
        cases = fault_cases() if args.faults else [("good", [], None)]
    except (OSError, ValueError) as error:
        print(f"{name}: FAIL, {error}")
        return 1

    rtl = Path(args.rtl).resolve()
    binary, note = build(work, jobs, rtl)
    print(f"build: {note} on {rtl} ({time.time() - started:.1f} s)")
    if binary is None:
        print(f"{name}: FAIL, {note}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [(case, pool.submit(run, binary, work, case, plusargs)) for case, plusargs, _ in cases]
        results = [(case, *future.result()) for case, future in futures]

    failed = 0
    for (case, _, expected_lines), (_, text, code, seconds) in zip(cases, results):
        for line in text.splitlines():
            if not line.startswith("- "):
                print(f"  {case}: {line}")
        passed, reason = judge(text, code, expected_lines)
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {case}: {reason} ({seconds:.1f} s)")

    total = time.time() - started
    if failed:
        print(f"{name}: FAIL, {failed} of {len(cases)} runs failed ({total:.0f} s)")
        return 1
    if args.faults:
        print(f"{name}: PASS, each of {len(cases)} faults failed with exactly its expected lines ({total:.0f} s)")
    else:
        print(f"{name}: PASS, the nine tables passed the march test ({total:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"{'memory-test-bad' if '--faults' in sys.argv else 'memory-test'}: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
