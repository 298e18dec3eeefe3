#!/usr/bin/env python3
# ============================================================================
# xprop.py : four-state reset simulation of the synthesized netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_VERILOG = PDK / "sg13g2_stdcell" / "verilog"
SRAM_VERILOG = PDK / "sg13g2_sram" / "verilog"
DEFAULT_NETLIST = REPO / "build/flow/results/ihp-sg13g2/deming_lpm/base/1_2_yosys.v"


def verdict(passed, text, started):
    print(f"XPROP {'PASS' if passed else 'FAIL'}: {text} ({time.time() - started:.0f} s)")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(DEFAULT_NETLIST))
    parser.add_argument("--work", default=str(REPO / "build/checks/xprop"))
    parser.add_argument("plusargs", nargs="*", help="passed to the bench, e.g. +core_reset_cycles=8")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    if not netlist.exists():
        return verdict(False, f"no netlist {netlist}", started)

    # Cell models with a flop delay
    # Zero-delay flops in the kit's models update ahead of a gated clock's edge,
    # so registers behind a clock gate would take the new value. Their Q and
    # Q_N buffers get 100 ps in a run-time copy.
    text = (STDCELL_VERILOG / "sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"\bbuf \((Q|Q_N), int_fwire_(IQ|IQN)\);", r"buf #0.1 (\1, int_fwire_\2);", text)
    if count == 0:
        return verdict(False, "no flop output found in the kit's cell models", started)
    models = work / "sg13g2_stdcell_qdelay.v"
    models.write_text(text)

    netlist_text = netlist.read_text()
    srams = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))
    sources = [REPO / "scripts/xprop.sv", netlist, models, STDCELL_VERILOG / "sg13g2_udp.v"]
    sources += [SRAM_VERILOG / f"{sram}.v" for sram in srams]
    sources.append(SRAM_VERILOG / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

    # Compile and run
    image = work / "xprop.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", str(image),
               *map(str, sources)]
    with open(work / "iverilog.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600, cwd=REPO)
    if result.returncode != 0 or not image.exists():
        return verdict(False, f"iverilog failed (see {work / 'iverilog.log'})", started)
    print(f"compile: {time.time() - started:.0f} s")

    with open(work / "sim.log", "w") as log:
        result = subprocess.run(["vvp", "-n", str(image), *args.plusargs], stdout=log,
                                stderr=subprocess.STDOUT, timeout=900, cwd=REPO)
    output = (work / "sim.log").read_text()
    for line in output.splitlines():
        if not line.startswith("VCD"):
            print(line)
    if result.returncode != 0:
        return verdict(False, f"vvp exited with {result.returncode}", started)
    if "XPROP PASS" in output and "FAIL" not in output:
        return verdict(True, "control outputs known after reset", started)
    if "XPROP FAIL" in output:
        return verdict(False, "a control output is X or Z after reset", started)
    return verdict(False, "the bench ended without a verdict", started)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"XPROP FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
