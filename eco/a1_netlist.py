#!/usr/bin/env python3
# ============================================================================
# a1_netlist.py : stepping A1 gates placed on the A0 netlist
# ============================================================================

import json
import re
import sys

INSTANCE = re.compile(r"^  (\\\S+ |\w+) +(\\\S+ |\w+) ?\(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*)\)")


def module_span(text, name):
    start = text.index(f"module \\{name} (")
    end = text.index("endmodule", start) + len("endmodule")
    return start, end


def module_name(text, suffix):
    names = re.findall(r"^module \\(\S+) \(", text, re.M)
    found = [name for name in names if name.endswith(suffix)]
    if len(found) != 1:
        sys.exit(f"module *{suffix}: {len(found)} found")
    return found[0]


def cell(kind, name, pins):
    return f"  {kind} u_{name} (\n" + ",\n".join(f"    .{pin}({net})" for pin, net in pins) + "\n  );\n"


def add_wires(body, wires):
    header_end = body.index(");\n") + 3
    return body[:header_end] + "".join(f"  wire {wire};\n" for wire in wires) + body[header_end:]


def add_cells(body, cells):
    tail = body.rindex("endmodule")
    return body[:tail] + "".join(cells) + body[tail:]


def redrive(body, net, new_net):
    pattern = re.compile(r"\.(X|Y)\(" + re.escape(net) + r"\)")
    if len(pattern.findall(body)) != 1:
        sys.exit(f"tap {net.strip()}: no single driver in the A0 netlist")
    return pattern.sub(lambda match: f".{match.group(1)}({new_net})", body)


def require(body, net):
    if not re.search(r"[(\s]" + re.escape(net) + r"[\s\[;)]", body):
        sys.exit(f"tap {net.strip()}: not in the A0 netlist")


# ============================================================================
# Change 1: a child base of all ones ends the walk at the node's default
# ============================================================================

def walk_end(body, level):
    require(body, "node_word")
    body = redrive(body, "slot_leaf", "slot_leaf_map")
    wires = ["a1_base_low", "a1_base_high", "a1_base_reserved", "slot_leaf_map"]
    cells = [
        cell("sg13g2_and4_1", "a1_base_low",
             [("A", "node_word[32]"), ("B", "node_word[33]"), ("C", "node_word[34]"), ("D", "node_word[35]"),
              ("X", "a1_base_low")]),
        cell("sg13g2_and4_1", "a1_base_high",
             [("A", "node_word[36]"), ("B", "node_word[37]"), ("C", "node_word[38]"), ("D", "node_word[39]"),
              ("X", "a1_base_high")]),
        cell("sg13g2_and3_1", "a1_base_reserved",
             [("A", "a1_base_low"), ("B", "a1_base_high"), ("C", "node_word[40]"), ("X", "a1_base_reserved")]),
        cell("sg13g2_nor2b_1", "a1_leaf_off",
             [("A", "a1_base_reserved"), ("B_N", "slot_leaf_map"), ("Y", "slot_leaf")]),
    ]

    # The last level ignores the child map, so only the leaf bit is turned off there.
    if level < 6:
        body = redrive(body, "\\g_child.slot_child ", "\\g_child.slot_child_map ")
        wires.append("\\g_child.slot_child_map ")
        cells.append(cell("sg13g2_nor2b_1", "a1_child_off",
                          [("A", "a1_base_reserved"), ("B_N", "\\g_child.slot_child_map "),
                           ("Y", "\\g_child.slot_child ")]))
    return add_cells(add_wires(body, wires), cells), len(cells), 0


# ============================================================================
# Change 2: sticky STATUS bit 16 for a label-table parity error
# ============================================================================

def label_parity_bit(body):
    for net in ("status_write", "wr_data", "parity_error", "srst", "clk", "reg_index", "is_table"):
        require(body, net)

    # Read data bit 16 of a STATUS read
    flop = None
    for match in INSTANCE.finditer(body):
        pins = dict(PIN.match(line.strip().rstrip(",")).groups() for line in match.group(3).split("\n"))
        if pins.get("Q") == "cmd_rdata[16]":
            flop = match
            old_d = pins["D"]
    if flop is None:
        sys.exit("tap cmd_rdata[16]: no flop in the A0 netlist")
    block = flop.group(0).replace(f".D({old_d})", ".D(a1_rdata_16)")
    body = body[:flop.start()] + block + body[flop.end():]

    wires = ["a1_clear_n", "a1_sticky", "a1_sticky_next", "label_parity_seen",
             "a1_index_high_zero", "a1_status_16_n", "a1_status_16", "a1_rdata_16"]
    cells = [
        cell("sg13g2_nand2_1", "a1_clear_n",
             [("A", "status_write"), ("B", "wr_data[16]"), ("Y", "a1_clear_n")]),
        cell("sg13g2_a21o_1", "a1_sticky",
             [("A1", "label_parity_seen"), ("A2", "a1_clear_n"), ("B1", "parity_error[0]"), ("X", "a1_sticky")]),
        cell("sg13g2_nor2b_1", "a1_sticky_next",
             [("A", "srst"), ("B_N", "a1_sticky"), ("Y", "a1_sticky_next")]),
        cell("sg13g2_dfrbpq_1", "a1_label_parity",
             [("CLK", "clk"), ("D", "a1_sticky_next"), ("RESET_B", "1'h1"), ("Q", "label_parity_seen")]),
        cell("sg13g2_nor4_1", "a1_index_high_zero",
             [("A", "reg_index[4]"), ("B", "reg_index[3]"), ("C", "reg_index[2]"), ("D", "reg_index[1]"),
              ("Y", "a1_index_high_zero")]),
        cell("sg13g2_nand3_1", "a1_status_16_n",
             [("A", "a1_index_high_zero"), ("B", "reg_index[0]"), ("C", "label_parity_seen"),
              ("Y", "a1_status_16_n")]),
        cell("sg13g2_nor2_1", "a1_status_16",
             [("A", "a1_status_16_n"), ("B", "is_table"), ("Y", "a1_status_16")]),
        cell("sg13g2_or2_1", "a1_rdata_16",
             [("A", old_d), ("B", "a1_status_16"), ("X", "a1_rdata_16")]),
    ]
    return add_cells(add_wires(body, wires), cells), len(cells) - 1, 1


# ============================================================================
# Cut of one module at its flops and sub-modules, for a combinational proof
# ============================================================================

def directions(text, name):
    start, end = module_span(text, name)
    return dict((port, kind) for kind, port in
                re.findall(r"^  (input|output) (?:\[[^\]]*\] )?(\S+);", text[start:end], re.M))


def cut(text, suffix, side):
    name = module_name(text, suffix)
    start, end = module_span(text, name)
    body = text[start:end]
    ports = []
    used = set()

    def port(prefix, net):
        base = prefix + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")
        label = base
        count = 1
        while label in used:
            count += 1
            label = f"{base}_{count}"
        used.add(label)
        return label

    pieces = []
    last = 0
    for match in INSTANCE.finditer(body):
        kind = match.group(1).strip()
        instance = match.group(2).strip()
        pins = dict(PIN.match(line.strip().rstrip(",")).groups() for line in match.group(3).split("\n"))
        lines = []
        if kind.startswith("sg13g2_") and "D" in pins and "Q" in pins:
            state_in = port("q_", pins["Q"])
            state_out = port("d_", pins["Q"])
            ports += [("input", state_in), ("output", state_out)]
            lines += [f"  assign {pins['Q']} = {state_in};\n", f"  assign {state_out} = {pins['D']};\n"]
        elif kind.startswith("\\"):
            pin_kinds = directions(text, kind[1:])
            for pin, net in sorted(pins.items()):
                label = port(("o_" if pin_kinds[pin] == "output" else "i_") + instance + "_", pin)
                if pin_kinds[pin] == "output":
                    ports.append(("input", label))
                    lines.append(f"  assign {net} = {label};\n")
                else:
                    ports.append(("output", label))
                    lines.append(f"  assign {label} = {net};\n")
        else:
            continue
        pieces.append(body[last:match.start()])
        pieces.append("".join(lines))
        last = match.end()
    pieces.append(body[last:])
    body = "".join(pieces)

    header = re.match(r"module \\\S+ \((.*?)\);\n", body, re.S)
    names = header.group(1) + "".join(f", {label}" for _, label in ports)
    declarations = "".join(f"  {kind} {label};\n" for kind, label in ports)
    return f"module {side} ({names});\n" + declarations + body[header.end():] + "\n"


# ============================================================================
# Commands
# ============================================================================

if sys.argv[1] == "place":
    text = open(sys.argv[2]).read()
    counts = {}
    for level in range(1, 7):
        name = module_name(text, f".u_walk{level}")
        start, end = module_span(text, name)
        body, gates, flops = walk_end(text[start:end], level)
        text = text[:start] + body + text[end:]
        counts[f"u_walk{level}"] = [1, gates, flops]
    name = module_name(text, ".u_cmd_core")
    start, end = module_span(text, name)
    body, gates, flops = label_parity_bit(text[start:end])
    text = text[:start] + body + text[end:]
    counts["u_cmd_core"] = [2, gates, flops]
    open(sys.argv[3], "w").write(text)
    json.dump(counts, open(sys.argv[4], "w"))
elif sys.argv[1] == "cut":
    open(sys.argv[5], "w").write(cut(open(sys.argv[2]).read(), sys.argv[3], sys.argv[4]))
else:
    sys.exit("usage: a1_netlist.py place A0.v ECO.v COUNTS.json | cut NETLIST.v .INSTANCE SIDE OUT.v")
