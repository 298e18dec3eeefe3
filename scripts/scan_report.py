#!/usr/bin/env python3
# ============================================================================
# scan_report.py : scan chains against the macro pins
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CHAIN_CLOCKS, Netlist, clean, trace_chains  # noqa: E402

OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
MACRO = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
BUS_PIN = re.compile(r"\.(A_\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
READ_ENABLE_PINS = ("A_MEN", "A_REN")
BUS_PINS = ("A_ADDR", "A_DIN")
CHAINS = 8


def macro_pins(text):
    # Macro buses are written as concatenations, which the netlist reader skips.
    macros = {}
    for match in MACRO.finditer(text):
        name = clean(match.group(2)).split("/")[0]
        pins = {}
        for pin, nets in BUS_PIN.findall(match.group(3)):
            pins[pin] = [clean(net.strip()) for net in nets.strip("{}").split(",") if net.strip()]
        macros[name] = pins
    return macros


def fan_in_flops(netlist, net):
    flops, stack, seen = set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen or current not in netlist.driver:
            continue
        seen.add(current)
        name, _pin = netlist.driver[current]
        if netlist.is_flop(name):
            flops.add(name)
            continue
        cell = netlist.cells[name]
        if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo", "RM_IHPSG13")):
            continue
        stack.extend(source for pin, source in netlist.pins[name].items() if pin not in ("X", "Y"))
    return flops


def output_nets(text):
    nets = set()
    for msb, lsb, name in OUTPUT.findall(text):
        if msb:
            nets |= {f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)}
        else:
            nets.add(name)
    return nets


def macro_only_cells(netlist, macros, outputs):
    # A cell is seen only at the macros when its outputs reach a macro input
    # pin and no register, clock gate or output port.
    macro_inputs = {net for pins in macros.values() for pin, nets in pins.items()
                    if pin not in ("A_DOUT", "A_CLK") for net in nets}
    observed, reaches = {}, {}

    def visit(net):
        if net in observed:
            return
        observed[net], reaches[net] = False, net in macro_inputs
        seen = net in outputs
        for name, _pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if netlist.is_flop(name) or cell.startswith("sg13g2_slgcp"):
                seen = True
                continue
            if cell.startswith("RM_IHPSG13"):
                continue
            for pin, target in netlist.pins[name].items():
                if pin in ("X", "Y"):
                    visit(target)
                    seen |= observed[target]
                    reaches[net] |= reaches[target]
        observed[net] = seen

    cells = []
    for name, cell in netlist.cells.items():
        if cell == "assign" or netlist.is_flop(name) or cell.startswith(("RM_IHPSG13", "sg13g2_slgcp")):
            continue
        targets = [net for pin, net in netlist.pins[name].items() if pin in ("X", "Y")]
        for net in targets:
            visit(net)
        if targets and any(reaches[net] for net in targets) and not any(observed[net] for net in targets):
            cells.append(name)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    sys.setrecursionlimit(20000)

    path = Path(args.netlist)
    if not path.exists():
        print(f"SCAN REPORT FAIL: no netlist {path}")
        return 1
    netlist = Netlist(path)
    text = path.read_text()
    macros = macro_pins(text)
    if len(macros) != 9:
        print(f"SCAN REPORT FAIL: {len(macros)} macros found, 9 expected")
        return 1
    chains = trace_chains(netlist)
    if any(flops is None for flops in chains.values()):
        print("SCAN REPORT FAIL: a chain does not trace")
        return 1
    chain_of = {flop: chain for chain, flops in chains.items() for flop in flops}

    # Registers on each side of the macros
    capture, enables, buses, writers = {}, set(), set(), {}
    for macro, pins in sorted(macros.items()):
        writers[macro] = set()
        for net in pins.get("A_WEN", []):
            writers[macro] |= fan_in_flops(netlist, net)
        enables |= writers[macro]
        for pin in READ_ENABLE_PINS:
            for net in pins.get(pin, []):
                enables |= fan_in_flops(netlist, net)
        for pin in BUS_PINS:
            for net in pins.get(pin, []):
                buses |= fan_in_flops(netlist, net)
        for net in pins.get("A_DOUT", []):
            for name, pin, _inverted in netlist.forward(net):
                if name != "port" and pin == "D" and netlist.is_flop(name):
                    capture[name] = macro
    if not capture or not enables or not buses:
        print("SCAN REPORT FAIL: no register found on a side of the macros")
        return 1
    loose = [flop for flop in list(capture) + sorted(enables | buses) if flop not in chain_of]
    if loose:
        print(f"SCAN REPORT FAIL: {len(loose)} registers at the macros are on no chain, e.g. {loose[0]}")
        return 1

    # Table by chain
    print("chain  clock      length  capture A_DOUT  drive MEN/WEN/REN  drive ADDR/DIN")
    for chain in range(CHAINS):
        flops = set(chains[chain])
        print(f"{chain:<5}  {CHAIN_CLOCKS.get(chain, 'apb_clk'):<9}  {len(flops):>6}  "
              f"{sum(flop in flops for flop in capture):>14}  {len(enables & flops):>17}  {len(buses & flops):>14}")
    print(f"all    {'':9}  {len(chain_of):>6}  {len(capture):>14}  {len(enables):>17}  {len(buses):>14}")

    print("capture registers by macro and chain")
    for (macro, chain), count in sorted(Counter((macro, chain_of[flop]) for flop, macro in capture.items()).items()):
        print(f"  {macro:<10} chain {chain}  {count}")
    print("write enable registers by macro")
    for macro, flops in sorted(writers.items()):
        print(f"  {macro:<10} " + ", ".join(f"{flop} (chain {chain_of[flop]})" for flop in sorted(flops)))
    hidden = macro_only_cells(netlist, macros, output_nets(text))
    print("cells seen only at macro inputs, by instance")
    for unit, count in sorted(Counter(name.split("/")[0] if "/" in name else "top level"
                                      for name in hidden).items()):
        print(f"  {unit:<10} {count}")
    print(f"SCAN REPORT PASS: {len(capture)} registers capture macro outputs, "
          f"{len(enables)} drive macro enables, {len(buses)} drive macro address or data, "
          f"{len(hidden)} cells are seen only at macro inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
