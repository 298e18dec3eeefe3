#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation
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
STDCELL_LIB = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_VERILOG = PDK / "sg13g2_sram" / "verilog"
DEFAULT_DB = REPO / "build/flow/results/ihp-sg13g2/deming_lpm/base/3_place.odb"

CHAIN_CLOCKS = {chain: "core_clk" for chain in range(7)}
CHAIN_CLOCKS[7] = "apb_clk"

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
FIRST_STAGE = re.compile(r"(^|/)[^/]*sync[^/]*/meta(\[\d+\])?\$")

failures = {}


def fail(text, kind="chain"):
    failures.setdefault(kind, []).append(text)
    print(f"FAIL {text}")


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout, env=env, cwd=REPO)
    return result.returncode


# ============================================================================
# Netlist
# ============================================================================
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", re.M)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(body):
            cell, name = match.group(1), clean(match.group(2))
            if cell in ("input", "output", "wire", "module", "assign"):
                continue
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in PIN.findall(match.group(3)):
                if not net or net.startswith("{"):
                    continue
                net = clean(net)
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for index, match in enumerate(ASSIGN.finditer(body)):
            name = f"assign{index}"
            target, source = clean(match.group(1)), clean(match.group(2))
            self.cells[name] = "assign"
            self.pins[name] = {"A": source, "X": target}
            self.driver[target] = (name, "X")
            self.loads.setdefault(source, []).append((name, "A"))

    def is_buffer(self, name):
        cell = self.cells[name]
        return cell == "assign" or cell.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_"))

    def is_scan_flop(self, name):
        return self.cells[name].startswith("sg13g2_sdf")

    def is_flop(self, name):
        return re.match(r"sg13g2_s?df", self.cells[name]) is not None

    def forward(self, net):
        # Loads behind buffers and inverters, with their inversion
        found, stack, seen = [], [(net, False)], set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, inverted))
            for name, pin in self.loads.get(current, []):
                if self.is_buffer(name) and pin == "A":
                    output = self.pins[name].get("X") or self.pins[name].get("Y")
                    if output:
                        stack.append((output, inverted ^ self.cells[name].startswith("sg13g2_inv_")))
                else:
                    found.append((name, pin, inverted))
        return found

    def clock_root(self, net):
        inverted = False
        for _ in range(64):
            if net not in self.driver:
                return net, inverted
            name, _pin = self.driver[net]
            cell = self.cells[name]
            if self.is_buffer(name):
                inverted ^= cell.startswith("sg13g2_inv_")
                net = self.pins[name]["A"]
            elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                net = self.pins[name]["CLK"]
            else:
                return f"logic {name}", inverted
        return "loop", inverted


# ============================================================================
# Structural checks
# ============================================================================
def trace_chains(netlist):
    chains = {}
    for chain in range(8):
        net = f"scan_in[{chain}]"
        flops, inverted, seen = [], False, set()
        while True:
            loads = netlist.forward(net)
            ends = [load for load in loads if load[0] == "port"]
            steps = [load for load in loads if load[0] != "port" and load[1] == "SCD"
                     and netlist.is_scan_flop(load[0])]
            if ends and ends[0][1] == f"scan_out[{chain}]" and not steps:
                inverted ^= ends[0][2]
                break
            if len(steps) != 1 or steps[0][0] in seen:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                fail(f"chain {chain}: trace breaks after {where} ({len(steps)} scan inputs, "
                     f"{len(ends)} ports on net {net})")
                flops = None
                break
            name, _pin, step_inverted = steps[0]
            inverted ^= step_inverted
            seen.add(name)
            flops.append(name)
            net = netlist.pins[name].get("Q")
            if net is None:
                fail(f"chain {chain}: {name} has no Q net")
                flops = None
                break
        chains[chain] = flops
        if flops is not None and inverted:
            fail(f"chain {chain}: an odd number of inverters lies on the chain")
    return chains


def check_clocks(netlist, chains):
    for chain, flops in chains.items():
        if not flops:
            continue
        roots = {}
        for name in flops:
            root = netlist.clock_root(netlist.pins[name].get("CLK", ""))
            roots.setdefault(root, []).append(name)
        described = ", ".join(f"{'~' if inverted else ''}{root} ({len(names)})"
                              for (root, inverted), names in sorted(roots.items()))
        if len(roots) != 1:
            fail(f"chain {chain}: mixes clocks: {described}", "clock")
        elif list(roots)[0] != (CHAIN_CLOCKS[chain], False):
            fail(f"chain {chain}: clocked by {described}, planned on {CHAIN_CLOCKS[chain]}", "clock")
        print(f"chain {chain}: clock {described}")


def check_synchronizers(netlist, chains):
    chain_of = {name: chain for chain, flops in chains.items() if flops for name in flops}
    firsts = sorted(name for name in netlist.cells if netlist.is_flop(name) and FIRST_STAGE.search(name))
    if not firsts:
        fail("no synchronizer first stage found in the netlist", "synchronizer")
    for name in firsts:
        loads = netlist.forward(netlist.pins[name].get("Q", ""))
        seconds = {load[0] for load in loads if load[1] == "D" and load[0] != "port" and netlist.is_flop(load[0])}
        if len(seconds) != 1:
            fail(f"synchronizer {name}: {len(seconds)} second stages", "synchronizer")
            continue
        second = seconds.pop()
        strays = [load for load in loads if load[0] != second
                  and (load[0] == "port" or not netlist.cells[load[0]].startswith("sg13g2_antenna"))]
        for load in strays:
            where = load[1] if load[0] == "port" else f"{load[0]}/{load[1]}"
            fail(f"synchronizer {name} (chain {chain_of.get(name, '-')}): first stage also feeds {where}",
                 "synchronizer")
        if not strays:
            print(f"synchronizer {name}: feeds only {second} (chain {chain_of.get(name, '-')})")
    return len(firsts)


def check_coverage(netlist, chains):
    stitched = {name for flops in chains.values() if flops for name in flops}
    plain = sorted(name for name in netlist.cells if netlist.is_flop(name) and not netlist.is_scan_flop(name))
    loose = sorted(name for name in netlist.cells if netlist.is_scan_flop(name) and name not in stitched)
    for name in plain[:10]:
        fail(f"flop {name} ({netlist.cells[name]}) has no scan input", "coverage")
    if all(flops is not None for flops in chains.values()):
        for name in loose[:10]:
            fail(f"scan flop {name} is on no chain", "coverage")
    return len(stitched), len(plain), len(loose)


# ============================================================================
# Simulation
# ============================================================================
def cell_models(work, netlist):
    models = work / "cells.v"
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {models}"]
    if run(command, work / "cells.log", 300) != 0:
        fail(f"yosys could not write cell models (see {work / 'cells.log'})", "tool")
        return None
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    defined.add("sg13g2_slgcp_1")
    sram = sorted({cell for cell in netlist.cells.values() if cell.startswith("RM_IHPSG13")})
    missing = sorted({cell for cell in netlist.cells.values()
                      if cell not in defined and cell not in sram and cell != "assign"})
    if missing:
        fail(f"no simulation model for {', '.join(missing)}", "tool")
        return None
    files = [models] + [SRAM_VERILOG / f"{cell}.v" for cell in sram]
    files.append(SRAM_VERILOG / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return files


def simulate(work, netlist_path, models, max_length, jobs):
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "--top-module", "scan_shift_tb",
               "-j", str(jobs), "--Mdir", str(build), "-o", "scan_shift_sim",
               *map(str, models), str(REPO / "scripts/scan_shift.sv"), str(netlist_path)]
    start = time.time()
    if run(command, work / "verilator.log", 900) != 0:
        fail(f"Verilator build failed (see {work / 'verilator.log'})", "tool")
        return None
    print(f"build: {time.time() - start:.0f} s")

    start = time.time()
    command = [str(build / "scan_shift_sim"), f"+max_length={max_length}",
               "+verilator+rand+reset+2", "+verilator+seed+11"]
    code = run(command, work / "sim.log", 600)
    print(f"simulation: {time.time() - start:.0f} s")
    text = (work / "sim.log").read_text()
    for line in text.splitlines():
        if line.startswith("FAIL"):
            fail(line[5:])
    if code != 0 or "SIM PASS" not in text and "SIM FAIL" not in text:
        fail(f"simulation ended without a verdict (exit {code}, see {work / 'sim.log'})", "tool")
    lengths = {int(chain): int(length) for chain, length in re.findall(r"^SIM chain (\d+) length (\d+)", text, re.M)}
    return lengths


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=str(DEFAULT_DB))
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from --db")
    parser.add_argument("--work", default=str(REPO / "build/checks/scan_shift"))
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Netlist from the database
    if args.netlist:
        netlist_path = Path(args.netlist)
    else:
        netlist_path = work / "deming_lpm.v"
        if netlist_path.exists():
            netlist_path.unlink()
        env = dict(os.environ, SCAN_DB=args.db, SCAN_NETLIST=str(netlist_path))
        command = ["openroad", "-no_init", "-no_splash", "-exit", str(REPO / "scripts/scan_shift.tcl")]
        if run(command, work / "write_verilog.log", 300, env) != 0 or not netlist_path.exists():
            fail(f"openroad could not write the netlist of {args.db}", "tool")
            return finish(started)
    print(f"netlist: {netlist_path}")
    netlist = Netlist(netlist_path)

    # Chains by structure
    chains = trace_chains(netlist)
    check_clocks(netlist, chains)
    first_stages = check_synchronizers(netlist, chains)
    stitched, plain, loose = check_coverage(netlist, chains)
    print(f"structure: {stitched} flops on chains, {plain} without scan, {loose} scan flops off chains, "
          f"{first_stages} synchronizer first stages")

    # Chains by simulation
    models = cell_models(work, netlist)
    lengths = {}
    if models:
        scan_flops = sum(1 for name in netlist.cells if netlist.is_scan_flop(name))
        lengths = simulate(work, netlist_path, models, scan_flops + 1, args.jobs) or {}

    print(f"{'chain':<6} {'clock':<9} {'traced':>7} {'shifted':>8}")
    for chain in range(8):
        traced = len(chains[chain]) if chains[chain] is not None else "broken"
        shifted = lengths.get(chain, "none")
        print(f"{chain:<6} {CHAIN_CLOCKS[chain]:<9} {traced:>7} {shifted:>8}")
        if chains[chain] is not None and chain in lengths and lengths[chain] != len(chains[chain]):
            fail(f"chain {chain}: shifted length {lengths[chain]} differs from traced {len(chains[chain])}")
    return finish(started)


def finish(started):
    elapsed = time.time() - started
    if failures:
        kinds = ", ".join(f"{len(texts)} {kind}" for kind, texts in failures.items())
        print(f"SCAN SHIFT FAIL: problems by kind: {kinds} ({elapsed:.0f} s)")
        return 1
    print(f"SCAN SHIFT PASS: 8 chains shifted ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SCAN SHIFT FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
