#!/usr/bin/env python3
# ============================================================================
# a1_netlist.py : stepping A1 gates placed on the A0 netlist
# ============================================================================

import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

INSTANCE = re.compile(r"^  (\\\S+ |\w+) +(\\\S+ |\w+) ?\(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*)\)")
HIGH = "1'h1"
FLOP = "flop"
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")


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


# The flow's netlist splits buses into escaped one-bit names (\reg_index[0] ),
# so a net is referred to in the form that the module uses.
def reference(body, net):
    escaped = f"\\{net} "
    if net != HIGH and escaped in body:
        return escaped
    return identifier(net)


def require(body, net):
    if f"\\{net} " in body:
        return
    base = identifier(net).split("[")[0]
    if not re.search(r"[(\s]" + re.escape(base) + r"[\s\[;)]", body):
        sys.exit(f"tap {net}: not in the A0 netlist")


# ============================================================================
# Gates of the three changes
# ============================================================================
# A gate is (master, name, pins), with the module's own net names. A takeover
# (net, map net, load) gives a net a new driver: the A0 driver keeps the map
# net, and every load moves unless one flop pin (Q net, pin) is named.

def walk_gates(level):
    gates = [
        ("sg13g2_and4_1", "a1_base_low",
         [("A", "node_word[32]"), ("B", "node_word[33]"), ("C", "node_word[34]"), ("D", "node_word[35]"),
          ("X", "a1_base_low")]),
        ("sg13g2_and4_1", "a1_base_high",
         [("A", "node_word[36]"), ("B", "node_word[37]"), ("C", "node_word[38]"), ("D", "node_word[39]"),
          ("X", "a1_base_high")]),
        ("sg13g2_and3_1", "a1_base_reserved",
         [("A", "a1_base_low"), ("B", "a1_base_high"), ("C", "node_word[40]"), ("X", "a1_base_reserved")]),
        ("sg13g2_nor2b_1", "a1_leaf_off",
         [("A", "a1_base_reserved"), ("B_N", "slot_leaf_map"), ("Y", "slot_leaf")]),
    ]
    takeovers = [("slot_leaf", "slot_leaf_map", None)]

    # The last level ignores the child map, so only the leaf bit is turned off there.
    if level < 6:
        gates.append(("sg13g2_nor2b_1", "a1_child_off",
                      [("A", "a1_base_reserved"), ("B_N", "g_child.slot_child_map"), ("Y", "g_child.slot_child")]))
        takeovers.append(("g_child.slot_child", "g_child.slot_child_map", None))
    return gates, takeovers


# The spare groups hold only and4, and3 and nor2b gates. An inversion is a
# nor2b with B_N tied high, and a two-input AND is an and3 with one input
# doubled. The status bits reset synchronously, so the flop's RESET_B stays
# on its tie and srst enters through the next-state gates.
def label_parity_gates():
    gates = [
        # Sticky bit: set by a parity error, held unless cleared, dropped by srst.
        # The clear strobe arrives late, so it passes only the last two gates.
        ("sg13g2_nor2b_1", "a1_parity_n",
         [("A", "parity_error[0]"), ("B_N", HIGH), ("Y", "a1_parity_n")]),
        ("sg13g2_and3_1", "a1_clear",
         [("A", "status_write"), ("B", "wr_data[16]"), ("C", "a1_parity_n"), ("X", "a1_clear")]),
        ("sg13g2_nor2b_1", "a1_run",
         [("A", "a1_reset_3"), ("B_N", HIGH), ("Y", "a1_run")]),
        ("sg13g2_nor2b_1", "a1_idle",
         [("A", "label_parity_seen"), ("B_N", "a1_parity_n"), ("Y", "a1_idle")]),
        ("sg13g2_nor2b_1", "a1_hold",
         [("A", "a1_idle"), ("B_N", "a1_run"), ("Y", "a1_hold")]),
        ("sg13g2_nor2b_1", "a1_sticky_next",
         [("A", "a1_clear"), ("B_N", "a1_hold"), ("Y", "a1_sticky_next")]),
        (FLOP, "a1_label_parity",
         [("CLK", "clk"), ("D", "a1_sticky_next"), ("RESET_B", HIGH), ("Q", "label_parity_seen")]),

        # Repeaters from the reset tree, whose nearest tap with room under
        # the fanout limit can lie in channel 1, two macro rows from the
        # hold gate
        ("sg13g2_and3_1", "a1_reset_1",
         [("A", "srst"), ("B", "srst"), ("C", "srst"), ("X", "a1_reset_1")]),
        ("sg13g2_and3_1", "a1_reset_2",
         [("A", "a1_reset_1"), ("B", "a1_reset_1"), ("C", "a1_reset_1"), ("X", "a1_reset_2")]),
        ("sg13g2_and3_1", "a1_reset_3",
         [("A", "a1_reset_2"), ("B", "a1_reset_2"), ("C", "a1_reset_2"), ("X", "a1_reset_3")]),

        # Repeaters to the read data, which lies across two macro rows
        ("sg13g2_and3_1", "a1_seen_1",
         [("A", "label_parity_seen"), ("B", "label_parity_seen"), ("C", "label_parity_seen"), ("X", "a1_seen_1")]),
        ("sg13g2_and3_1", "a1_seen_2",
         [("A", "a1_seen_1"), ("B", "a1_seen_1"), ("C", "a1_seen_1"), ("X", "a1_seen_2")]),
        ("sg13g2_and3_1", "a1_seen_3",
         [("A", "a1_seen_2"), ("B", "a1_seen_2"), ("C", "a1_seen_2"), ("X", "a1_seen_3")]),

        # STATUS read data bit 16. The table flag enters at the head of the
        # index decode, so the one gate that loads it sits beside its flop.
        ("sg13g2_nor2b_1", "a1_index_0",
         [("A", "is_table"), ("B_N", "reg_index[0]"), ("Y", "a1_index_0")]),
        ("sg13g2_nor2b_1", "a1_index_1",
         [("A", "reg_index[1]"), ("B_N", "a1_index_0"), ("Y", "a1_index_1")]),
        ("sg13g2_nor2b_1", "a1_index_2",
         [("A", "reg_index[2]"), ("B_N", "a1_index_1"), ("Y", "a1_index_2")]),
        ("sg13g2_nor2b_1", "a1_index_3",
         [("A", "reg_index[3]"), ("B_N", "a1_index_2"), ("Y", "a1_index_3")]),
        ("sg13g2_nor2b_1", "a1_status_read",
         [("A", "reg_index[4]"), ("B_N", "a1_index_3"), ("Y", "a1_status_read")]),
        ("sg13g2_and3_1", "a1_status_16",
         [("A", "a1_status_read"), ("B", "a1_seen_3"), ("C", "a1_seen_3"), ("X", "a1_status_16")]),
        ("sg13g2_nor2b_1", "a1_status_16_n",
         [("A", "a1_status_16"), ("B_N", HIGH), ("Y", "a1_status_16_n")]),
        ("sg13g2_nor2b_1", "a1_rdata_16_n",
         [("A", "a1_rdata_16_map"), ("B_N", "a1_status_16_n"), ("Y", "a1_rdata_16_n")]),
        ("sg13g2_nor2b_1", "a1_rdata_16",
         [("A", "a1_rdata_16_n"), ("B_N", HIGH), ("Y", "a1_rdata_16")]),
    ]
    takeovers = [("a1_rdata_16", "a1_rdata_16_map", ("cmd_rdata[16]", "D"))]
    return gates, takeovers


# ID bit 4 reads 1 in A1. The APB read data bit is an o21ai whose B1 input
# carries the core read term (_0399_), so a nor2b on that input sets the bit
# for a local read at offset 0x000. The decode reuses A0's nets: _0268_ is
# the local read enable, _0228_ is apb_paddr[2] inverted, _0238_ is low only
# for apb_paddr[3] high with apb_paddr[5] low, and _0276_ is low only when
# every other offset bit is 0.
def stepping_gates():
    gates = [
        ("sg13g2_and3_1", "a1_id_local",
         [("A", "_0268_"), ("B", "_0238_"), ("C", "_0228_"), ("X", "a1_id_local")]),
        ("sg13g2_nor2b_1", "a1_id_read",
         [("A", "_0276_"), ("B_N", "a1_id_local"), ("Y", "a1_id_read")]),
        ("sg13g2_nor2b_1", "a1_id_stepping",
         [("A", "a1_id_read"), ("B_N", "a1_core_read_4_n"), ("Y", "_0399_")]),
    ]
    takeovers = [("_0399_", "a1_core_read_4_n", None)]
    return gates, takeovers


def changes():
    for level in range(1, 7):
        yield 1, f"u_walk{level}", *walk_gates(level)
    yield 2, "u_cmd_core", *label_parity_gates()
    yield 3, "u_apb_if", *stepping_gates()


def outputs(pins):
    return [net for pin, net in pins if pin in ("X", "Y", "Q")]


# ============================================================================
# Gates on the A0 synthesis netlist
# ============================================================================

def identifier(net):
    if net == HIGH or re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return net
    return f"\\{net} "


def instance_pins(match):
    return dict(PIN.match(line.strip().rstrip(",")).groups() for line in match.group(3).split("\n"))


def flop_pin(body, q_net, pin):
    q_reference = reference(body, q_net)
    for match in INSTANCE.finditer(body):
        pins = instance_pins(match)
        if pins.get("Q") == q_reference:
            return match, pins[pin]
    sys.exit(f"tap {q_net}: no flop in the A0 netlist")


# As in the gate list below: when an inverter drives a forced net, its input
# feeds other gates as the net's complement, and those loads move to an
# inverted copy of the forced net.
def move_complement(body, map_reference, complement):
    source = None
    for match in INSTANCE.finditer(body):
        pins = instance_pins(match)
        if match.group(1).strip().startswith("sg13g2_inv_") and pins.get("Y") == map_reference:
            source, inverter = pins["A"], match.group(2).strip()
    if source is None:
        return body, False
    pieces = []
    last = 0
    moved = 0
    for match in INSTANCE.finditer(body):
        pins = instance_pins(match)
        if match.group(2).strip() == inverter or source not in pins.values():
            continue
        if match.group(1).startswith("\\"):
            sys.exit(f"complement of {map_reference.strip()}: {source.strip()} enters a sub-module")
        block = match.group(0)
        for pin, net in pins.items():
            if net == source and pin not in ("X", "Y", "Q"):
                block = block.replace(f".{pin}({source})", f".{pin}({complement})")
                moved += 1
        pieces += [body[last:match.start()], block]
        last = match.end()
    pieces.append(body[last:])
    return "".join(pieces), moved > 0


def place_change(body, gates, takeovers):
    gates = list(gates)
    produced = {net for _, _, pins in gates for net in outputs(pins)}
    maps = {map_net for _, map_net, _ in takeovers}
    for _, _, pins in gates:
        for pin, net in pins:
            if net != HIGH and net not in produced and net not in maps:
                require(body, net)

    rename = {}
    wires = {identifier(net) for net in produced}
    name_of = {net: name for _, name, pins in gates for net in outputs(pins)}
    for net, map_net, load in takeovers:
        if load is None:
            body = redrive(body, reference(body, net), identifier(map_net))
            wires.add(identifier(map_net))
            body, moved = move_complement(body, identifier(map_net), identifier(f"{net}_n"))
            if moved:
                gates.append(("sg13g2_nor2b_1", f"{name_of[net]}_n", [("A", net), ("B_N", HIGH), ("Y", f"{net}_n")]))
                produced.add(f"{net}_n")
                wires.add(identifier(f"{net}_n"))
        else:
            match, old = flop_pin(body, *load)
            block = match.group(0).replace(f".{load[1]}({old})", f".{load[1]}({reference(body, net)})")
            body = body[:match.start()] + block + body[match.end():]
            rename[map_net] = old
    wires -= {identifier(net) for net, _, load in takeovers if load is None}

    cells = []
    flops = 0
    for master, name, pins in gates:
        if master == FLOP:
            master = "sg13g2_dfrbpq_1"
            flops += 1
        cells.append(cell(master, name, [(pin, rename.get(net, identifier(net) if net in produced or net in maps
                                                          else reference(body, net))) for pin, net in pins]))
    return add_cells(add_wires(body, sorted(wires)), cells), len(cells) - flops, flops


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
        pins = instance_pins(match)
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
# Flat netlists read through Yosys
# ============================================================================

def flat_module(verilog, libraries, top="deming_lpm"):
    script = "".join(f"read_liberty -lib {library}\n" for library in libraries)
    script += f"read_verilog {verilog}\nhierarchy -top {top}\n"
    script += "setattr -mod -unset keep_hierarchy\nflatten -noscopeinfo -separator /\n"
    with tempfile.TemporaryDirectory() as scratch:
        json_path = os.path.join(scratch, "netlist.json")
        script += f"write_json {json_path}\n"
        subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=subprocess.DEVNULL)
        return json.load(open(json_path))["modules"][top]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.bits = {}
        self.names = defaultdict(list)
        for name, entry in module["netnames"].items():
            bits = entry["bits"]
            offset = entry.get("offset", 0)
            if len(bits) == 1:
                self.bits[name] = bits[0]
            for index, bit in enumerate(bits):
                number = offset + (len(bits) - 1 - index if entry.get("upto") else index)
                self.bits.setdefault(f"{name}[{number}]", bit)
                if not entry.get("hide_name") and isinstance(bit, int):
                    self.names[bit].append(name if len(bits) == 1 else f"{name}[{number}]")
        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input":
                    self.driver[bit] = ("", name)
        for name, entry in self.cells.items():
            directions = entry.get("port_directions", {})
            for pin, bits in entry["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))

    def bit(self, name):
        if name not in self.bits:
            sys.exit(f"net {name}: not in the netlist")
        return self.bits[name]

    def pin_bit(self, cell_name, pin):
        bits = self.cells[cell_name]["connections"].get(pin, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def name(self, bit):
        names = sorted(self.names.get(bit, []), key=lambda name: (name.count("/"), len(name), name))
        return names[0] if names else f"bit{bit}"

    def is_buffer(self, cell_name):
        return bool(BUFFER.match(self.cells[cell_name]["type"]))


# ============================================================================
# Gates on the A0 routed netlist
# ============================================================================
# Gate and net names of the final netlist differ from synthesis: the flow
# removes synthesis buffers, and repair adds its own. A signal is therefore
# found at its synthesis driver, or at the first driver before it that still
# stands, and its synthesis loads must hang on that net, through buffers.

def loads_through_buffers(netlist, other, bit, depth=0):
    """Loads of a bit in one netlist, through buffers that the other lacks."""
    found = set()
    for cell_name, pin in netlist.loads.get(bit, []):
        if netlist.is_buffer(cell_name) and cell_name not in other.cells and depth < 8:
            found |= loads_through_buffers(netlist, other, netlist.pin_bit(cell_name, "X"), depth + 1)
        else:
            found.add((cell_name, pin))
    return found


def final_driver(synth, final, name):
    bit = synth.bit(name)
    anchor = synth.driver.get(bit)
    while anchor is not None:
        cell_name, pin = anchor
        if cell_name in final.cells:
            break
        if not cell_name or not synth.is_buffer(cell_name):
            sys.exit(f"tap {name}: driver {cell_name or pin} is not in the final netlist")
        anchor = synth.driver.get(synth.pin_bit(cell_name, "A"))
    if anchor is None:
        sys.exit(f"tap {name}: no driver in the synthesis netlist")
    final_bit = final.pin_bit(*anchor)
    expected = {load for load in loads_through_buffers(synth, final, bit) if load[0] in final.cells}
    reached = loads_through_buffers(final, synth, final_bit)
    if not expected or not expected <= reached:
        sys.exit(f"tap {name}: loads of {final.name(final_bit)} differ from synthesis")
    return anchor, final_bit, expected


# Synthesis may read a forced net through the inverter that drives it: the
# inverter's input then feeds other gates as the net's complement. Those
# loads move to an inverted copy of the forced net.
def complement_loads(final, anchor):
    cell_name, pin = anchor
    if not final.cells[cell_name]["type"].startswith("sg13g2_inv_"):
        return []
    source = final.pin_bit(cell_name, "A")
    return sorted(load for load in final.loads.get(source, []) if load[0] != cell_name)


def tcl(*words):
    return " ".join(word if word.startswith("{") else "{" + word + "}" for word in words)


def tcl_list(*words):
    return "{" + tcl(*words) + "}"


def gate_list(synth, final):
    nets = []
    gate_lines = []
    counts = defaultdict(lambda: [0, 0])
    for change, instance, gates, takeovers in changes():
        prefix = f"{instance}/"
        produced = {net for _, _, pins in gates for net in outputs(pins)}
        taken = {net: (map_net, load) for net, map_net, load in takeovers}
        maps = {map_net for _, map_net, _ in takeovers}
        flop_outputs = {net for master, _, pins in gates if master == FLOP for net in outputs(pins)}
        for master, name, pins in gates:
            keys = []
            for pin, net in pins:
                if master == FLOP and pin in ("CLK", "RESET_B"):
                    continue
                keys += [pin, "HIGH" if net == HIGH else prefix + net]
            if master == FLOP:
                master = "sg13g2_sdfrbpq_1"
                counts[change][1] += 1
            else:
                counts[change][0] += 1
            gate_lines.append(tcl(str(change), instance, name, master, tcl_list(*keys)))

        name_of = {net: name for master, name, pins in gates for net in outputs(pins)}
        listed = set()
        for master, name, pins in gates:
            for pin, net in pins:
                if net == HIGH or net in maps or net in listed or (master == FLOP and pin in ("CLK", "RESET_B")):
                    continue
                listed.add(net)
                key = prefix + net
                if net in taken:
                    map_net, load = taken[net]
                    if load is None:
                        anchor, final_bit, expected = final_driver(synth, final, key)
                        moved = []
                        foreign = False
                        for load_pin in final.loads.get(final_bit, []):
                            reach = loads_through_buffers(final, synth, final.pin_bit(load_pin[0], "X")) \
                                if final.is_buffer(load_pin[0]) and load_pin[0] not in synth.cells else {load_pin}
                            if reach <= expected:
                                moved.append(load_pin)
                            elif reach & expected:
                                sys.exit(f"takeover {key}: buffer {load_pin[0]} mixes its loads")
                            else:
                                foreign = True
                        loads = "all" if not foreign else tcl_list(*[tcl_list(*load_pin) for load_pin in moved])
                        nets.append(tcl(key, "takeover", anchor[0], anchor[1], loads, prefix + map_net,
                                        final.name(final_bit)))
                        complement = complement_loads(final, anchor)
                        if complement:
                            nets.append(tcl(f"{key}_n", "takeover", *complement[0], tcl_list(*[
                                tcl_list(*load_pin) for load_pin in complement]), f"{key}_n_map",
                                final.name(final.pin_bit(*complement[0]))))
                            gate_lines.append(tcl(str(change), instance, f"{name_of[net]}_n", "sg13g2_nor2b_1",
                                                  tcl_list("A", key, "B_N", "HIGH", "Y", f"{key}_n")))
                            counts[change][0] += 1
                    else:
                        q_bit = synth.bit(prefix + load[0])
                        flop, q_pin = synth.driver.get(q_bit, ("", ""))
                        if q_pin != "Q" or flop not in final.cells:
                            sys.exit(f"takeover {key}: no flop drives {load[0]} in both netlists")
                        d_bit = final.pin_bit(flop, load[1])
                        nets.append(tcl(key, "takeover", flop, load[1], tcl_list(tcl_list(flop, load[1])), prefix + map_net,
                                        final.name(d_bit)))
                elif net in flop_outputs:
                    nets.append(tcl(key, "q"))
                elif net in produced:
                    nets.append(tcl(key, "new"))
                else:
                    anchor, final_bit, _ = final_driver(synth, final, key)
                    nets.append(tcl(key, "tap", anchor[0], anchor[1], final.name(final_bit)))
    return nets, gate_lines, counts


def write_gate_list(path, nets, gate_lines, counts):
    with open(path, "w") as handle:
        handle.write("set a1_nets {\n" + "".join(f"    {{{line}}}\n" for line in nets) + "}\n")
        handle.write("set a1_gates {\n" + "".join(f"    {{{line}}}\n" for line in gate_lines) + "}\n")
        handle.write("set a1_counts {" + " ".join(f"{change} {gates} {flops}"
                                                  for change, (gates, flops) in sorted(counts.items())) + "}\n")


# ============================================================================
# Whole-design proof with registers matched by name
# ============================================================================
# Each register, clock gate and SRAM is cut: its outputs become inputs named
# after the instance, and the pins compared become outputs. Synthesis names
# a register after its net with a suffix for the flop kind, which is
# dropped. Scan pins and the chain outputs are left out, so the proof holds
# in the function mode.

SEQUENTIAL = re.compile(r"^(sg13g2_(s?dfrbp|slgcp|lgcp|dll)|RM_IHPSG13)")
SCAN_PINS = {"SCD", "SCE"}
SCAN_PORTS = {"scan_out"}


def register_name(cell_name, renames):
    return renames.get(cell_name, re.sub(r"\$_\w*_$", "", cell_name))


def signal(label):
    return re.sub(r"[^A-Za-z0-9_]", "_", label)


def cut_design(netlist, renames):
    inputs = {}
    outputs = {}
    nets = {}

    def net(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if bit in ("x", "z"):
            return "1'b0"
        nets[bit] = f"n{bit}"
        return f"n{bit}"

    for name, port in netlist.ports.items():
        for index, bit in enumerate(port["bits"]):
            label = signal(f"port_{name}_{index}")
            if port["direction"] == "input":
                inputs[label] = net(bit)
            elif name not in SCAN_PORTS:
                outputs[label] = net(bit)

    cells = []
    for name, entry in netlist.cells.items():
        kind = entry["type"]
        directions = entry.get("port_directions", {})
        if not SEQUENTIAL.match(kind):
            pins = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in entry["connections"].items() if len(bits) == 1)
            cells.append(f"  {kind} {signal('c_' + name)} ({pins});\n")
            continue
        register = register_name(name, renames)
        for pin, bits in entry["connections"].items():
            for index, bit in enumerate(bits):
                label = signal(f"{register}/{pin}/{index}")
                if directions.get(pin) == "output":
                    inputs["q_" + label] = net(bit)
                elif pin not in SCAN_PINS:
                    outputs["d_" + label] = net(bit)
    return inputs, outputs, nets, cells


def write_side(path, side, inputs, outputs, nets, cells, shared_inputs, shared_outputs):
    lines = [f"module {side} (" + ", ".join(sorted(shared_inputs) + sorted(shared_outputs)) + ");\n"]
    lines += [f"  input {label};\n" for label in sorted(shared_inputs)]
    lines += [f"  output {label};\n" for label in sorted(shared_outputs)]
    lines += [f"  wire {wire};\n" for wire in sorted(set(nets.values()))]
    for label, wire in inputs.items():
        lines.append(f"  assign {wire} = {label};\n")
    for label in sorted(shared_outputs):
        lines.append(f"  assign {label} = {outputs[label]};\n")
    lines += cells
    lines.append("endmodule\n")
    open(path, "w").write("".join(lines))


def prove(gold_path, gate_path, work, renames_path, libraries):
    os.makedirs(work, exist_ok=True)
    renames = {}
    if renames_path != "-":
        for line in open(renames_path):
            if line.strip():
                instance, register = line.split()
                renames[instance] = register
    gold = Netlist(flat_module(gold_path, libraries))
    gate = Netlist(flat_module(gate_path, libraries))
    gold_in, gold_out, gold_nets, gold_cells = cut_design(gold, {})
    gate_in, gate_out, gate_nets, gate_cells = cut_design(gate, renames)

    # An unmatched register output stays a free input on both sides, so a
    # register that the flow removed as unloaded must really be unobserved.
    shared_inputs = set(gold_in) | set(gate_in)
    shared_outputs = set(gold_out) & set(gate_out)
    unmatched = [("gold", label) for label in sorted(set(gold_in) - set(gate_in))]
    unmatched += [("gate", label) for label in sorted(set(gate_in) - set(gold_in))]
    unmatched += [("gold", label) for label in sorted(set(gold_out) - set(gate_out))]
    unmatched += [("gate", label) for label in sorted(set(gate_out) - set(gold_out))]
    with open(os.path.join(work, "unmatched.txt"), "w") as handle:
        handle.write("".join(f"{side} only {label}\n" for side, label in unmatched))
    write_side(os.path.join(work, "gold.v"), "gold", gold_in, gold_out, gold_nets, gold_cells,
               shared_inputs, shared_outputs)
    write_side(os.path.join(work, "gate.v"), "gate", gate_in, gate_out, gate_nets, gate_cells,
               shared_inputs, shared_outputs)

    script = f"read_liberty -ignore_miss_func {libraries[0]}\n"
    script += f"read_verilog {work}/gold.v {work}/gate.v\n"
    script += "hierarchy -check\nflatten gold gate\nopt_clean\n"
    script += "miter -equiv -flatten gold gate miter\n"
    script += "hierarchy -top miter\nflatten\ntechmap\nopt -fast\naigmap\nopt_clean\n"
    script += f"write_aiger -zinit {work}/miter.aig\n"
    subprocess.run(["yosys", "-q", "-l", os.path.join(work, "miter.log"), "-p", script],
                   check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {work}/miter.aig; strash; iprove -v"],
                            capture_output=True, text=True)
    open(os.path.join(work, "abc.log"), "w").write(result.stdout)
    proved = result.returncode == 0 and "UNSATISFIABLE" in result.stdout
    counts = defaultdict(int)
    for side, label in unmatched:
        counts[f"{side} {label[0]}"] += 1
    print(f"compared {len(shared_outputs)} outputs over {len(shared_inputs)} inputs; unmatched registers: "
          f"gold {counts['gold q']} outputs, {counts['gold d']} inputs; gate {counts['gate q']} outputs, "
          f"{counts['gate d']} inputs")
    print("equivalent" if proved else "NOT PROVED")
    return proved


# ============================================================================
# Layout comparison of A0 and A1
# ============================================================================
# Placement, fill, pins and the supply grid must be equal, and only the nets
# that the ECO touched may be routed again. A clock net is always held.

def def_sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"compare: no {name} in {path}")
        found[name] = match.group(1)
    return found


# A net is its connections and the set of its wire segments, since the
# database may write unchanged wires in another order.
def def_nets(body):
    nets = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        head, _, route = statement.partition("+ ROUTED")
        segments = frozenset(re.sub(r"^NEW\s+", "", line.strip()) for line in route.split("\n") if line.strip())
        nets[statement.split()[1].replace("\\", "")] = (frozenset(head.split()), segments)
    return nets


def compare(a0_path, a1_path, touched_path):
    a0 = def_sections(a0_path)
    a1 = def_sections(a1_path)
    touched = {line.strip().replace("\\", "") for line in open(touched_path) if line.strip()}
    failures = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        same = a0[name] == a1[name]
        print(f"{name.lower():<12} {'equal' if same else 'DIFFERENT'}")
        if not same:
            failures.append(name.lower())
    a0_nets = def_nets(a0["NETS"])
    a1_nets = def_nets(a1["NETS"])
    changed = sorted(name for name in set(a0_nets) | set(a1_nets) if a0_nets.get(name) != a1_nets.get(name))
    outside = [name for name in changed if name not in touched]
    clocks = [name for name in outside if "CLOCK" in a0_nets.get(name, a1_nets.get(name))[0]]
    print(f"nets         {len(a0_nets)} in A0, {len(a1_nets)} in A1, {len(changed)} changed, "
          f"{len(touched)} touched by the ECO")
    print(f"rerouted     {len(outside)} nets outside the touched list, {len(clocks)} of them clock nets")
    for name in outside:
        print(f"  {'clock ' if name in clocks else ''}{name}")
    if outside:
        failures.append("untouched nets rerouted")
    print("COMPARE PASS" if not failures else f"COMPARE FAIL: {', '.join(failures)}")
    return not failures


# ============================================================================
# Commands
# ============================================================================

if len(sys.argv) > 1 and sys.argv[1] == "place":
    text = open(sys.argv[2]).read()
    counts = {}
    for change, instance, gates, takeovers in changes():
        name = module_name(text, f".{instance}")
        start, end = module_span(text, name)
        body, added, flops = place_change(text[start:end], gates, takeovers)
        text = text[:start] + body + text[end:]
        counts[instance] = [change, added, flops]
    open(sys.argv[3], "w").write(text)
    json.dump(counts, open(sys.argv[4], "w"))
elif len(sys.argv) > 1 and sys.argv[1] == "cut":
    open(sys.argv[5], "w").write(cut(open(sys.argv[2]).read(), sys.argv[3], sys.argv[4]))
elif len(sys.argv) > 5 and sys.argv[1] == "gates":
    libraries = sys.argv[5:]
    synth = Netlist(flat_module(sys.argv[2], libraries))
    final = Netlist(flat_module(sys.argv[3], libraries))
    write_gate_list(sys.argv[4], *gate_list(synth, final))
elif len(sys.argv) == 5 and sys.argv[1] == "compare":
    sys.exit(0 if compare(*sys.argv[2:5]) else 1)
elif len(sys.argv) > 6 and sys.argv[1] == "prove":
    sys.exit(0 if prove(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6:]) else 1)
else:
    sys.exit("usage: a1_netlist.py place A0.v ECO.v COUNTS.json | cut NETLIST.v .INSTANCE SIDE OUT.v\n"
             "       a1_netlist.py gates A0_SYNTH.v A0_FINAL.v GATES.tcl LIBERTY...\n"
             "       a1_netlist.py prove GOLD.v GATE.v WORK RENAMES LIBERTY...\n"
             "       a1_netlist.py compare A0.def A1.def TOUCHED.txt")
