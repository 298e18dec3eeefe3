#!/usr/bin/env python3
# ============================================================================
# lpm_model.py : reference model of the lookup slice
# ============================================================================

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

# table numbers
LABEL_TABLE   = 0
LEVEL0_TABLE  = 1
NEXTHOP_TABLE = 8
TABLE_WORDS   = (512, 256, 512, 512, 512, 512, 512, 512, 512)
TABLE_BITS    = (64, 32, 64, 64, 64, 64, 64, 64, 64)
NODE_LEVELS   = 6
NODE_WORDS    = 512
ADDRESS_MASK  = 511

# status codes
GOOD            = 0
LABEL_MISS      = 1
LABEL_PARITY    = 2
LEVEL0_PARITY   = 3
NODE_PARITY     = 4
NEXTHOP_PARITY  = 5

# result operations
OP_ROUTE           = 0
OP_SWAP            = 1
OP_POP             = 2
OP_ROUTE_AFTER_POP = 3

# label actions
ACTION_NONE      = 0
ACTION_SWAP      = 1
ACTION_POP       = 2
ACTION_POP_ROUTE = 3

STEPPINGS = ("a0", "a1")


def node_table(level):
    return level + 1


def mask(width):
    return (1 << width) - 1


def popcount(value):
    return bin(value).count("1")


def parity_ok(word):
    return popcount(word) % 2 == 0


def with_parity(data, width, flip=False):
    data &= mask(width - 1)
    bit = popcount(data) & 1
    if flip:
        bit ^= 1
    return data | bit << (width - 1)


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Routes, labels and next hops
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class NextHop:
    port: int
    push_count: int = 0
    push0: int = 0
    push1: int = 0

    def data(self):
        return self.push1 << 30 | self.push0 << 10 | self.push_count << 8 | self.port


@dataclass(frozen=True)
class Route:
    prefix: int
    length: int
    next_hop: NextHop

    def covers(self, address):
        shift = 32 - self.length
        return address >> shift == self.prefix >> shift


@dataclass(frozen=True)
class LabelEntry:
    label: int
    action: int
    out_label: int
    next_hop: NextHop


NO_ROUTE = NextHop(port=0)


def normalize(route):
    shift = 32 - route.length
    prefix = route.prefix >> shift << shift if route.length else 0
    return Route(prefix, route.length, route.next_hop)


# ----------------------------------------------------------------------------
# Word fields
# ----------------------------------------------------------------------------

def label_data(action, out_label, next_hop_index):
    return next_hop_index << 22 | out_label << 2 | action


def level0_data(is_node, pointer):
    return int(is_node) << 9 | pointer


def node_data(leaf_base, child_base, leaf_map, child_map):
    return leaf_base << 41 | child_base << 32 | leaf_map << 16 | child_map


def decode_label(word):
    return {
        "next_hop":  word >> 22 & 0x1FF,
        "out_label": word >> 2 & 0xFFFFF,
        "action":    word & 3,
    }


def decode_node(word):
    return {
        "leaf_base":  word >> 41 & 0x1FF,
        "child_base": word >> 32 & 0x1FF,
        "leaf_map":   word >> 16 & 0xFFFF,
        "child_map":  word & 0xFFFF,
    }


def decode_next_hop(word):
    return {
        "push1":      word >> 30 & 0xFFFFF,
        "push0":      word >> 10 & 0xFFFFF,
        "push_count": word >> 8 & 3,
        "port":       word & 0xFF,
    }


# reserved fields by word kind (low bit, width)
RESERVED = {
    "label":   (31, 32),
    "level0":  (10, 21),
    "node":    (50, 13),
    "nexthop": (50, 13),
}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

class Tables:
    def __init__(self):
        self.words = [dict() for _ in TABLE_WORDS]

    def write(self, table, address, data, flip=False):
        if not 0 <= address < TABLE_WORDS[table]:
            raise ModelError(f"table {table} address {address} out of range")
        self.words[table][address] = with_parity(data, TABLE_BITS[table], flip)

    def read(self, table, address):
        # A walk into a word that the case never writes would depend on the
        # power-up contents of the macro, so it is a fault of the case.
        try:
            return self.words[table][address]
        except KeyError:
            raise ModelError(f"read of unwritten word: table {table} address {address}") from None

    def copy(self):
        other = Tables()
        other.words = [dict(table) for table in self.words]
        return other

    def lines(self):
        for table, words in enumerate(self.words):
            for address in sorted(words):
                yield f"{table:01X}{address:03X}{words[address]:016X}"


# ----------------------------------------------------------------------------
# Table builder
# ----------------------------------------------------------------------------

class TableBuilder:
    def __init__(self, routes, labels, label_base, rng=None,
                 first_address=None, idle_child_base=0):
        self.routes = {}
        for route in map(normalize, routes):
            self.routes.setdefault(route.length, {})[route.prefix >> (32 - route.length) if route.length else 0] = route.next_hop
        self.inner = set()
        for length, prefixes in self.routes.items():
            for value in prefixes:
                for shorter in range(length):
                    self.inner.add((shorter, value >> (length - shorter)))
        self.labels = labels
        self.label_base = label_base
        self.rng = rng
        self.next_free = {level: (first_address or {}).get(level, 0) for level in range(1, NODE_LEVELS + 1)}
        self.node_count = {level: 0 for level in range(1, NODE_LEVELS + 1)}
        self.idle_child_base = idle_child_base
        self.next_hops = []
        self.tables = Tables()

    def best(self, value, length):
        for shorter in range(length, -1, -1):
            found = self.routes.get(shorter, {}).get(value >> (length - shorter))
            if found is not None:
                return found
        return NO_ROUTE

    def has_longer(self, value, length):
        return (length, value) in self.inner

    def reserved(self, group):
        if self.rng is None:
            return 0
        low, width = RESERVED[group]
        return self.rng.getrandbits(width) << low

    # next-hop blocks are shared wherever the same run of values exists
    def next_hop_block(self, values):
        count = len(values)
        for start in range(len(self.next_hops) - count + 1):
            if self.next_hops[start:start + count] == values:
                return start
        start = len(self.next_hops)
        if start + count > TABLE_WORDS[NEXTHOP_TABLE]:
            raise ModelError("next-hop table full")
        self.next_hops.extend(values)
        return start

    def allocate(self, level, count):
        if self.node_count[level] + count > NODE_WORDS:
            raise ModelError(f"node array {level} full")
        base = self.next_free[level]
        self.next_free[level] = (base + count) & ADDRESS_MASK
        self.node_count[level] += count
        return base

    def build_node(self, level, address, value, length, default):
        child_map = 0
        leaf_map = 0
        leaves = []
        children = []
        for slot in range(16):
            slot_value = value << 4 | slot
            slot_length = length + 4
            if level < NODE_LEVELS and self.has_longer(slot_value, slot_length):
                child_map |= 1 << slot
                children.append((slot_value, slot_length))
                continue
            best = self.best(slot_value, slot_length)
            if best != default:
                leaf_map |= 1 << slot
                leaves.append(best)
        leaf_base = self.next_hop_block([default] + leaves)
        if children:
            child_base = self.allocate(level + 1, len(children))
        else:
            child_base = self.idle_child_base
        data = node_data(leaf_base, child_base, leaf_map, child_map) | self.reserved("node")
        self.tables.write(node_table(level), address, data)
        for index, (slot_value, slot_length) in enumerate(children):
            child_address = (child_base + index) & ADDRESS_MASK
            self.build_node(level + 1, child_address, slot_value, slot_length,
                            self.best(slot_value, slot_length))

    def build(self):
        for index in range(256):
            if self.has_longer(index, 8):
                address = self.allocate(1, 1)
                data = level0_data(True, address)
                self.build_node(1, address, index, 8, self.best(index, 8))
            else:
                data = level0_data(False, self.next_hop_block([self.best(index, 8)]))
            self.tables.write(LEVEL0_TABLE, index, data | self.reserved("level0"))

        for entry in self.labels:
            offset = entry.label - self.label_base
            if not 0 <= offset < TABLE_WORDS[LABEL_TABLE]:
                raise ModelError(f"label {entry.label:#x} outside the label table")
            index = self.next_hop_block([entry.next_hop])
            data = label_data(entry.action, entry.out_label, index) | self.reserved("label")
            self.tables.write(LABEL_TABLE, offset, data)

        for index, next_hop in enumerate(self.next_hops):
            self.tables.write(NEXTHOP_TABLE, index, next_hop.data() | self.reserved("nexthop"))
        return self.tables


def build_tables(routes, labels, label_base, **options):
    return TableBuilder(routes, labels, label_base, **options).build()


# ----------------------------------------------------------------------------
# Keys and results
# ----------------------------------------------------------------------------

def make_key(tag=0, dest=0, label=0, labeled=False, popped=False):
    return (tag & mask(40)) << 72 | (dest & mask(32)) << 40 | (label & mask(20)) << 20 \
        | int(popped) << 1 | int(labeled)


def key_fields(key):
    return {
        "tag":     key >> 72 & mask(40),
        "dest":    key >> 40 & mask(32),
        "label":   key >> 20 & mask(20),
        "popped":  key >> 1 & 1,
        "labeled": key & 1,
    }


def make_result(tag, port=0, count=0, label1=0, label0=0, op=0, status=0):
    return tag << 56 | port << 48 | count << 46 | label1 << 26 | label0 << 6 | op << 4 | status


def result_fields(result):
    return {
        "tag":    result >> 56 & mask(40),
        "port":   result >> 48 & 0xFF,
        "count":  result >> 46 & 3,
        "label1": result >> 26 & mask(20),
        "label0": result >> 6 & mask(20),
        "op":     result >> 4 & 3,
        "status": result & 0xF,
    }


def route_fields(word):
    fields = decode_next_hop(word)
    count = min(fields["push_count"], 2)
    label0 = fields["push0"] if count >= 1 else 0
    label1 = fields["push1"] if count == 2 else 0
    return fields["port"], count, label1, label0


# ----------------------------------------------------------------------------
# Pass emulation
# ----------------------------------------------------------------------------

@dataclass
class Pass:
    result: int = None
    recirculated: int = None
    failed_tables: tuple = ()
    end: tuple = None
    reads: tuple = ()


def walk(tables, dest, stepping, failed, reads):
    reads.append((LEVEL0_TABLE, dest >> 24))
    word = tables.read(LEVEL0_TABLE, dest >> 24)
    if not parity_ok(word):
        failed.append(LEVEL0_TABLE)
    if not word >> 9 & 1:
        return word & ADDRESS_MASK, (0, "leaf")

    address = word & ADDRESS_MASK
    for level in range(1, NODE_LEVELS + 1):
        reads.append((node_table(level), address))
        word = tables.read(node_table(level), address)
        if not parity_ok(word):
            failed.append(node_table(level))
        node = decode_node(word)
        slot = dest >> (24 - 4 * level) & 0xF
        below = mask(slot)
        if stepping == "a1" and node["child_base"] == ADDRESS_MASK:
            return node["leaf_base"], (level, "base511")
        if level < NODE_LEVELS and node["child_map"] >> slot & 1:
            address = (node["child_base"] + popcount(node["child_map"] & below)) & ADDRESS_MASK
            continue
        if node["leaf_map"] >> slot & 1:
            return (node["leaf_base"] + 1 + popcount(node["leaf_map"] & below)) & ADDRESS_MASK, (level, "leaf")
        return node["leaf_base"], (level, "default")
    raise AssertionError("walk passed level 6")


def first_status(failed):
    codes = {LABEL_TABLE: LABEL_PARITY, LEVEL0_TABLE: LEVEL0_PARITY, NEXTHOP_TABLE: NEXTHOP_PARITY}
    for table in failed:
        return codes.get(table, NODE_PARITY)
    return GOOD


def lookup_pass(tables, key, label_base, stepping="a0"):
    fields = key_fields(key)
    tag = fields["tag"]
    failed = []
    reads = []

    if fields["labeled"]:
        offset = (fields["label"] - label_base) & mask(20)
        in_range = fields["label"] >= label_base and offset < TABLE_WORDS[LABEL_TABLE]
        if not in_range:
            return Pass(make_result(tag, op=ACTION_NONE, status=LABEL_MISS), end=("label", "range"))
        reads.append((LABEL_TABLE, offset))
        word = tables.read(LABEL_TABLE, offset)
        entry = decode_label(word)
        action = entry["action"]
        if not parity_ok(word):
            failed.append(LABEL_TABLE)
        elif action == ACTION_NONE:
            return Pass(make_result(tag, op=action, status=LABEL_MISS), end=("label", "none"), reads=tuple(reads))
        elif action == ACTION_POP_ROUTE:
            second = key & ~mask(2) | 1 << 1
            return Pass(recirculated=second, end=("label", "pop_route"), reads=tuple(reads))
        if failed and action in (ACTION_NONE, ACTION_POP_ROUTE):
            return Pass(make_result(tag, op=action, status=LABEL_PARITY), None, tuple(failed), ("label", "parity"),
                        tuple(reads))
        next_hop = entry["next_hop"]
        op = action
        end = ("label", "swap" if action == ACTION_SWAP else "pop")
    else:
        next_hop, end = walk(tables, fields["dest"], stepping, failed, reads)
        op = OP_ROUTE_AFTER_POP if fields["popped"] else OP_ROUTE

    reads.append((NEXTHOP_TABLE, next_hop))
    word = tables.read(NEXTHOP_TABLE, next_hop)
    if not parity_ok(word):
        failed.append(NEXTHOP_TABLE)
    status = first_status(failed)
    if status != GOOD:
        return Pass(make_result(tag, op=op, status=status), None, tuple(failed), end, tuple(reads))

    if op == OP_SWAP:
        hop = decode_next_hop(word)
        pushed = hop["push_count"] != 0
        result = make_result(tag, port=hop["port"], count=1 + pushed,
                             label1=hop["push0"] if pushed else 0,
                             label0=entry["out_label"], op=op)
    else:
        port, count, label1, label0 = route_fields(word)
        result = make_result(tag, port=port, count=count, label1=label1, label0=label0, op=op)
    return Pass(result, None, tuple(failed), end, tuple(reads))


def lookup(tables, key, label_base, stepping="a0"):
    passes = [lookup_pass(tables, key, label_base, stepping)]
    if passes[0].recirculated is not None:
        passes.append(lookup_pass(tables, passes[0].recirculated, label_base, stepping))
        if passes[1].recirculated is not None:
            raise AssertionError("second pass recirculated")
    return passes[-1].result, passes


# ----------------------------------------------------------------------------
# Reference without tables
# ----------------------------------------------------------------------------

def longest_match(routes, dest):
    # a later route of the same prefix and length replaces the earlier one
    best = None
    for route in map(normalize, routes):
        if route.covers(dest) and (best is None or route.length >= best.length):
            best = route
    return best.next_hop if best else NO_ROUTE


def direct_result(routes, labels, label_base, key):
    fields = key_fields(key)
    tag = fields["tag"]
    op = OP_ROUTE_AFTER_POP if fields["popped"] else OP_ROUTE
    if fields["labeled"]:
        entry = next((item for item in labels if item.label == fields["label"]), None)
        if entry is None or entry.action == ACTION_NONE:
            return make_result(tag, op=entry.action if entry else 0, status=LABEL_MISS)
        if entry.action == ACTION_SWAP:
            hop = entry.next_hop
            pushed = hop.push_count != 0
            return make_result(tag, port=hop.port, count=1 + pushed,
                               label1=hop.push0 if pushed else 0, label0=entry.out_label, op=OP_SWAP)
        if entry.action == ACTION_POP:
            hop, op = entry.next_hop, OP_POP
        else:
            hop, op = longest_match(routes, fields["dest"]), OP_ROUTE_AFTER_POP
    else:
        hop = longest_match(routes, fields["dest"])
    count = min(hop.push_count, 2)
    return make_result(tag, port=hop.port, count=count,
                       label1=hop.push1 if count == 2 else 0,
                       label0=hop.push0 if count >= 1 else 0, op=op)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def random_next_hop(rng, port=None, push_count=None):
    return NextHop(port=rng.randrange(1, 256) if port is None else port,
                   push_count=rng.randrange(4) if push_count is None else push_count,
                   push0=rng.getrandbits(20), push1=rng.getrandbits(20))


def inside(rng, route_prefix, length):
    return route_prefix | rng.getrandbits(32 - length) if length < 32 else route_prefix


def key_tag(rng, index):
    return rng.getrandbits(24) << 16 | index


@dataclass
class Case:
    routes: list
    labels: list
    label_base: int
    keys: list
    options: dict


def case_basic(rng):
    anchor = 0x0A5B3C7D
    routes = []
    for length in range(33):
        prefix = anchor >> (32 - length) << (32 - length) if length else 0
        routes.append(Route(prefix, length, NextHop(port=length + 1, push_count=length % 4,
                                                    push0=0x10000 + length, push1=0x20000 + length)))
    extra = [(0xC0A80000, 16), (0xC0A80100, 24), (0xC0A80180, 25), (0xC0A801FF, 32),
             (0x64400000, 10), (0x64500000, 12), (0xAC100000, 12), (0xAC1F0000, 16),
             (0x08080808, 32), (0x08000000, 8), (0xE0000000, 4), (0x0A5B0000, 20),
             (0x0A5B3C00, 28)]
    for prefix, length in extra:
        routes.append(Route(prefix, length, random_next_hop(rng)))

    label_base = rng.randrange(0x1000, 0xFFFFF - 1024) & ~0xF
    next_hops = [random_next_hop(rng, push_count=count) for count in range(4)]
    labels = []
    offsets = [0, 1, 2, 3, 17, 100, 255, 256, 300, 400, 510, 511]
    for index, offset in enumerate(offsets):
        action = index % 4
        labels.append(LabelEntry(label_base + offset, action, rng.getrandbits(20), next_hops[index // 3 % 4]))
    for count in range(4):
        labels.append(LabelEntry(label_base + 40 + count, ACTION_SWAP, rng.getrandbits(20), next_hops[count]))
        labels.append(LabelEntry(label_base + 50 + count, ACTION_POP, 0, next_hops[count]))

    destinations = [anchor]
    for bit in range(32):
        flipped = anchor ^ 1 << bit
        destinations.append(flipped)
        destinations.append(flipped ^ rng.getrandbits(bit) if bit else flipped)
    for prefix, length in extra:
        for _ in range(4):
            destinations.append(inside(rng, prefix, length))
    for _ in range(70):
        destinations.append(rng.getrandbits(32))

    keys = []
    for dest in destinations:
        keys.append(dict(dest=dest, label=rng.getrandbits(20)))
    for dest in destinations[:30]:
        keys.append(dict(dest=dest, label=rng.getrandbits(20), popped=True))
    label_values = [entry.label for entry in labels]
    label_values += [label_base - 1, 0, label_base + 512, 0xFFFFF]
    for label in label_values:
        for _ in range(3):
            keys.append(dict(dest=rng.choice(destinations), label=label, labeled=True))
    keys.append(dict(dest=anchor, label=label_base + 3, labeled=True, popped=True))
    rng.shuffle(keys)
    keys = [make_key(tag=key_tag(rng, index), **fields) for index, fields in enumerate(keys)]
    return Case(routes, labels, label_base, keys, dict(rng=rng))


def case_workload(rng, key_count=11000):
    hops = [random_next_hop(rng) for _ in range(16)]
    routes = [Route(0, 0, hops[0])]
    for _ in range(6):
        top = rng.randrange(1, 224) << 24
        routes.append(Route(top, 8, rng.choice(hops)))
        for _ in range(12):
            mid = top | rng.getrandbits(8) << 16
            routes.append(Route(mid, rng.choice((12, 14, 16)), rng.choice(hops)))
            for _ in range(3):
                length = rng.choice((20, 22, 24, 24, 24, 26, 28, 32))
                routes.append(Route(inside(rng, mid >> 16 << 16, 16) & ~mask(32 - length),
                                    length, rng.choice(hops)))
    label_base = rng.randrange(0x100, 0xFFFFF - 512)
    labels = []
    offsets = rng.sample(range(512), 64)
    actions = [ACTION_SWAP] * 26 + [ACTION_POP] * 19 + [ACTION_POP_ROUTE] * 19
    for offset, action in zip(offsets, actions):
        labels.append(LabelEntry(label_base + offset, action, rng.getrandbits(20), rng.choice(hops)))
    by_action = {action: [entry.label for entry in labels if entry.action == action] for action in actions}

    keys = []
    for index in range(key_count):
        route = rng.choice(routes)
        dest = inside(rng, normalize(route).prefix, route.length) if rng.random() < 0.9 else rng.getrandbits(32)
        draw = rng.random()
        if draw < 0.60:
            fields = dict(dest=dest, label=rng.getrandbits(20))
        else:
            action = ACTION_SWAP if draw < 0.75 else ACTION_POP if draw < 0.90 else ACTION_POP_ROUTE
            fields = dict(dest=dest, label=rng.choice(by_action[action]), labeled=True)
        keys.append(make_key(tag=key_tag(rng, index), **fields))
    return Case(routes, labels, label_base, keys, dict(rng=rng))


def case_a1(rng):
    # Every node array starts allocating at 511, so the first child block of
    # each level has base 511 and wraps to 0, and nodes without children also
    # hold 511. Both are ordinary in A0 and end the walk in A1.
    hops = [random_next_hop(rng) for _ in range(8)]
    routes = [Route(0, 0, hops[0])]
    anchors = [0x0A000000 | rng.getrandbits(24) for _ in range(3)] + [rng.getrandbits(32) for _ in range(3)]
    for anchor in anchors:
        for length in (8, 12, 16, 17, 20, 24, 26, 28, 30, 32):
            routes.append(Route(anchor >> (32 - length) << (32 - length), length, rng.choice(hops)))
    label_base = rng.randrange(0x100, 0xFFFFF - 512)
    labels = [LabelEntry(label_base + 7, ACTION_POP_ROUTE, 0, hops[1]),
              LabelEntry(label_base + 9, ACTION_SWAP, rng.getrandbits(20), hops[2])]

    keys = []
    for anchor in anchors:
        for bit in range(24):
            keys.append(dict(dest=anchor ^ 1 << bit))
            keys.append(dict(dest=anchor ^ rng.getrandbits(bit + 1)))
        keys.append(dict(dest=anchor))
        keys.append(dict(dest=anchor, label=label_base + 7, labeled=True))
        keys.append(dict(dest=anchor, label=label_base + 9, labeled=True))
    for _ in range(20):
        keys.append(dict(dest=rng.getrandbits(32)))
    rng.shuffle(keys)
    keys = [make_key(tag=key_tag(rng, index), **fields) for index, fields in enumerate(keys)]
    first = {level: ADDRESS_MASK for level in range(1, NODE_LEVELS + 1)}
    return Case(routes, labels, label_base, keys, dict(rng=rng, first_address=first, idle_child_base=ADDRESS_MASK))


CASES = {"basic": case_basic, "workload": case_workload, "a1": case_a1}


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def write_hex(path, header, lines, width):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for line in lines:
            handle.write(line + "\n")
        handle.write("F" * (width // 4) + "\n")


def generate(name, seed, out_dir, command):
    rng = random.Random(seed)
    case = CASES[name](rng)
    tables = build_tables(case.routes, case.labels, case.label_base, **case.options)

    expect = {}
    for stepping in STEPPINGS:
        expect[stepping] = [lookup(tables, key, case.label_base, stepping)[0] for key in case.keys]
    if name != "a1":
        for key, result in zip(case.keys, expect["a0"]):
            reference = direct_result(case.routes, case.labels, case.label_base, key)
            if result != reference:
                raise ModelError(f"case {name}: key {key:028X} gives {result:024X}, routes give {reference:024X}")

    directory = Path(out_dir) / name
    directory.mkdir(parents=True, exist_ok=True)
    header = f"generated by model/lpm_model.py {command}"
    write_hex(directory / "tables.hex", header, tables.lines(), 80)
    write_hex(directory / "base.hex", header, [f"{case.label_base:05X}"], 20)
    write_hex(directory / "keys.hex", header, (f"{key:028X}" for key in case.keys), 112)
    for stepping in STEPPINGS:
        write_hex(directory / f"expect_{stepping}.hex", header,
                  (f"{result:024X}" for result in expect[stepping]), 96)
    return case, tables, expect


def main(argv=None):
    parser = argparse.ArgumentParser(description="Deming-LPM reference model")
    parser.add_argument("cases", nargs="+", choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args(argv)

    for name in args.cases:
        command = f"{name} --seed {args.seed}"
        case, tables, expect = generate(name, args.seed, args.out, command)
        differ = sum(a != b for a, b in zip(expect["a0"], expect["a1"]))
        used = " ".join(str(len(words)) for words in tables.words)
        print(f"{name}: {len(case.routes)} routes, {len(case.labels)} labels, "
              f"{len(case.keys)} keys, {differ} differ in A1, words a table {used}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
