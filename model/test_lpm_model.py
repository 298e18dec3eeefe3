#!/usr/bin/env python3
# ============================================================================
# test_lpm_model.py : self-test of the reference model
# ============================================================================

import filecmp
import random
import sys
import tempfile
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import lpm_model as m

REPOSITORY = Path(__file__).resolve().parent.parent
ANCHOR     = 0x0A5B3C7D


def chain_routes():
    routes = []
    for length in range(33):
        prefix = ANCHOR >> (32 - length) << (32 - length) if length else 0
        routes.append(m.Route(prefix, length, m.NextHop(port=length + 1, push_count=length % 4,
                                                        push0=0x10000 + length, push1=0x20000 + length)))
    return routes


def result_of(tables, key, base=0, stepping="a0"):
    return m.lookup(tables, key, base, stepping)[0]


# ----------------------------------------------------------------------------
# Hand-built node word
# ----------------------------------------------------------------------------

def test_node_decode():
    tables = m.Tables()
    tables.write(m.LEVEL0_TABLE, 0x0A, m.level0_data(True, 7))
    leaf_map = 1 << 2 | 1 << 5 | 1 << 7
    child_map = 1 << 3 | 1 << 12
    tables.write(m.node_table(1), 7, m.node_data(100, 200, leaf_map, child_map))
    for address in (200, 201):
        tables.write(m.node_table(2), address, m.node_data(300 + address, 0, 0, 0))
    for index in range(512):
        tables.write(m.NEXTHOP_TABLE, index, m.NextHop(port=index & 0xFF, push_count=index >> 8).data())

    def end_of(slot, stepping="a0"):
        key = m.make_key(dest=0x0A000000 | slot << 20)
        return m.lookup_pass(tables, key, 0, stepping).reads[-1][1]

    assert end_of(0) == 100
    assert end_of(2) == 101
    assert end_of(5) == 102
    assert end_of(7) == 103
    assert end_of(15) == 100
    assert end_of(3) == 500
    assert end_of(12) == 501

    # child base 511 wraps in A0 and ends at the default in A1
    tables.write(m.node_table(1), 7, m.node_data(100, 511, leaf_map, child_map))
    tables.write(m.node_table(2), 511, m.node_data(20, 0, 0, 0))
    tables.write(m.node_table(2), 0, m.node_data(21, 0, 0, 0))
    assert end_of(3) == 20 and end_of(12) == 21
    assert end_of(3, "a1") == 100 and end_of(12, "a1") == 100
    assert end_of(5, "a1") == 100 and end_of(5) == 102

    # level 6 ignores its child map
    for level in range(1, 6):
        tables.write(m.node_table(level), 7, m.node_data(0, 7, 0, 0xFFFF))
    tables.write(m.node_table(6), 7, m.node_data(40, 0, 1 << 9, 0xFFFF))
    assert end_of(0) == 40
    key = m.make_key(dest=0x0A000009)
    assert m.lookup_pass(tables, key, 0).reads[-1] == (m.NEXTHOP_TABLE, 41)


# ----------------------------------------------------------------------------
# Each prefix length and the defaults
# ----------------------------------------------------------------------------

def test_prefix_lengths():
    tables = m.build_tables(chain_routes(), [], 0)
    for length in range(32):
        key = m.make_key(tag=length, dest=ANCHOR ^ 1 << (31 - length))
        fields = m.result_fields(result_of(tables, key))
        assert fields["port"] == length + 1, (length, fields)
        assert fields["count"] == min(length % 4, 2)
        assert fields["status"] == 0 and fields["op"] == 0

    key = m.make_key(tag=0x12, dest=ANCHOR)
    assert result_of(tables, key) == 0x1221_0000_0000_0000
    key = m.make_key(tag=0x12, dest=ANCHOR ^ 1)
    expected = 0x12 << 56 | 0x20 << 48 | 2 << 46 | 0x2001F << 26 | 0x1001F << 6
    assert result_of(tables, key) == expected
    key = m.make_key(tag=0x12, dest=ANCHOR ^ 2)
    expected = 0x12 << 56 | 0x1F << 48 | 2 << 46 | 0x2001E << 26 | 0x1001E << 6
    assert result_of(tables, key) == expected
    key = m.make_key(tag=0x12, dest=ANCHOR ^ 4)
    expected = 0x12 << 56 | 0x1E << 48 | 1 << 46 | 0x1001D << 6
    assert result_of(tables, key) == expected

    # each level ends at its node default when the stride's first bit differs
    for level in range(1, 7):
        key = m.make_key(dest=ANCHOR ^ 1 << (27 - 4 * level))
        passes = m.lookup(tables, key, 0)[1]
        assert passes[0].end == (level, "default"), (level, passes[0].end)
        assert m.result_fields(passes[0].result)["port"] == 4 * level + 5

    # no route at all gives port 0 and no labels
    tables = m.build_tables([m.Route(0x0A000000, 8, m.NextHop(port=9))], [], 0)
    assert result_of(tables, m.make_key(tag=1, dest=0x0B000000)) == 1 << 56
    assert m.result_fields(result_of(tables, m.make_key(dest=0x0A123456)))["port"] == 9


# ----------------------------------------------------------------------------
# Label actions, base and range
# ----------------------------------------------------------------------------

def test_labels():
    base = 0x12340
    swap_two = m.NextHop(port=0x31, push_count=2, push0=0x11111, push1=0x22222)
    swap_none = m.NextHop(port=0x32)
    pop_hop = m.NextHop(port=0x33, push_count=3, push0=0x33333, push1=0x44444)
    labels = [
        m.LabelEntry(base, m.ACTION_SWAP, 0xABCDE, swap_two),
        m.LabelEntry(base + 1, m.ACTION_SWAP, 0x54321, swap_none),
        m.LabelEntry(base + 2, m.ACTION_POP, 0, pop_hop),
        m.LabelEntry(base + 3, m.ACTION_POP_ROUTE, 0, swap_none),
        m.LabelEntry(base + 4, m.ACTION_NONE, 0, swap_none),
        m.LabelEntry(base + 511, m.ACTION_POP, 0, swap_none),
    ]
    tables = m.build_tables(chain_routes(), labels, base)

    def label_key(label, popped=False):
        return m.make_key(tag=0x77, dest=ANCHOR, label=label, labeled=True, popped=popped)

    tag = 0x77 << 56
    assert result_of(tables, label_key(base), base) == tag | 0x31 << 48 | 2 << 46 | 0x11111 << 26 | 0xABCDE << 6 | 1 << 4
    assert result_of(tables, label_key(base + 1), base) == tag | 0x32 << 48 | 1 << 46 | 0x54321 << 6 | 1 << 4
    assert result_of(tables, label_key(base + 2), base) == tag | 0x33 << 48 | 2 << 46 | 0x44444 << 26 | 0x33333 << 6 | 2 << 4
    assert result_of(tables, label_key(base + 511), base) == tag | 0x32 << 48 | 2 << 4
    assert result_of(tables, label_key(base + 4), base) == tag | m.LABEL_MISS
    assert result_of(tables, label_key(base - 1), base) == tag | m.LABEL_MISS
    assert result_of(tables, label_key(base + 512), base) == tag | m.LABEL_MISS
    assert result_of(tables, label_key(0xFFFFF), base) == tag | m.LABEL_MISS
    assert result_of(tables, label_key(base + 2, popped=True), base) == result_of(tables, label_key(base + 2), base)

    # pop and route: second pass as an IPv4 key with op 3
    result, passes = m.lookup(tables, label_key(base + 3), base)
    assert len(passes) == 2 and passes[0].result is None
    assert passes[0].recirculated == m.make_key(tag=0x77, dest=ANCHOR, label=base + 3, popped=True)
    assert result == tag | 0x21 << 48 | 3 << 4

    # a parser key with popped set is a second pass
    assert result_of(tables, m.make_key(tag=0x77, dest=ANCHOR, popped=True)) == tag | 0x21 << 48 | 3 << 4

    # A wrapped base still checks the range on the 20-bit label. The words
    # that a label below the base would index in 20 bits hold a live swap.
    tables = m.build_tables([], [m.LabelEntry(0xFFFFF, m.ACTION_POP, 0, swap_none)], 0xFFF00)
    for index in range(256, 512):
        tables.write(m.LABEL_TABLE, index, m.label_data(m.ACTION_SWAP, 0x54321, 1))
    assert m.result_fields(result_of(tables, label_key(0xFFFFF), 0xFFF00))["port"] == 0x32
    for label in (0x00000, 0x00001, 0x000FF):
        assert result_of(tables, label_key(label), 0xFFF00) == tag | m.LABEL_MISS, hex(label)


# ----------------------------------------------------------------------------
# Parity errors
# ----------------------------------------------------------------------------

def flip_parity(tables, table, address):
    tables.words[table][address] ^= 1 << (m.TABLE_BITS[table] - 1)


def test_parity():
    base = 0x400
    hop = m.NextHop(port=5, push_count=1, push0=0x12345)
    labels = [m.LabelEntry(base, m.ACTION_SWAP, 0xAAAAA, hop),
              m.LabelEntry(base + 1, m.ACTION_POP_ROUTE, 0, hop)]
    clean = m.build_tables(chain_routes(), labels, base)
    ipv4 = m.make_key(tag=3, dest=ANCHOR)
    swap = m.make_key(tag=3, dest=ANCHOR, label=base, labeled=True)
    pop_route = m.make_key(tag=3, dest=ANCHOR, label=base + 1, labeled=True)

    walk_reads = m.lookup_pass(clean, ipv4, base).reads
    assert [table for table, _ in walk_reads] == [1, 2, 3, 4, 5, 6, 7, 8]
    codes = {1: m.LEVEL0_PARITY, 8: m.NEXTHOP_PARITY}
    for table, address in walk_reads:
        tables = clean.copy()
        flip_parity(tables, table, address)
        result, passes = m.lookup(tables, ipv4, base)
        assert result == 3 << 56 | codes.get(table, m.NODE_PARITY), (table, hex(result))
        assert passes[0].failed_tables == (table,)

    # earliest table of the pass wins, every failing word is counted
    tables = clean.copy()
    flip_parity(tables, *walk_reads[-1])
    flip_parity(tables, *walk_reads[3])
    result, passes = m.lookup(tables, ipv4, base)
    assert result & 0xF == m.NODE_PARITY and passes[0].failed_tables == (4, 8)
    flip_parity(tables, *walk_reads[0])
    assert result_of(tables, ipv4, base) & 0xF == m.LEVEL0_PARITY

    tables = clean.copy()
    flip_parity(tables, m.LABEL_TABLE, 0)
    assert result_of(tables, swap, base) == 3 << 56 | 1 << 4 | m.LABEL_PARITY
    swap_hop = m.lookup_pass(clean, swap, base).reads[-1]
    flip_parity(tables, *swap_hop)
    result, passes = m.lookup(tables, swap, base)
    assert result & 0xF == m.LABEL_PARITY and passes[0].failed_tables == (0, 8)

    # a pop-and-route key whose label word fails is not recirculated
    tables = clean.copy()
    flip_parity(tables, m.LABEL_TABLE, 1)
    result, passes = m.lookup(tables, pop_route, base)
    assert len(passes) == 1 and result == 3 << 56 | 3 << 4 | m.LABEL_PARITY

    # a failing word on the second pass
    tables = clean.copy()
    flip_parity(tables, *walk_reads[2])
    result, passes = m.lookup(tables, pop_route, base)
    assert len(passes) == 2 and result == 3 << 56 | 3 << 4 | m.NODE_PARITY


# ----------------------------------------------------------------------------
# Random routes against a longest-prefix search
# ----------------------------------------------------------------------------

def random_routes(rng, count):
    hops = [m.random_next_hop(rng) for _ in range(24)]
    routes = []
    anchors = [rng.getrandbits(32) for _ in range(8)]
    for _ in range(count):
        length = rng.randrange(33)
        address = rng.choice(anchors) ^ rng.getrandbits(32) >> rng.randrange(8, 33) if rng.random() < 0.7 else rng.getrandbits(32)
        routes.append(m.Route(address, length, rng.choice(hops)))
    return routes


def random_keys(rng, routes, count):
    keys = []
    for index in range(count):
        route = m.normalize(rng.choice(routes))
        dest = m.inside(rng, route.prefix, route.length)
        if rng.random() < 0.2:
            dest ^= 1 << rng.randrange(32)
        keys.append(m.make_key(tag=index, dest=dest))
    return keys


def mismatches(tables, routes, keys, stepping="a0"):
    return [key for key in keys if result_of(tables, key, 0, stepping) != m.direct_result(routes, [], 0, key)]


def test_random_routes():
    for seed in range(4):
        rng = random.Random(100 + seed)
        routes = random_routes(rng, 150)
        tables = m.build_tables(routes, [], 0, rng=rng)
        keys = random_keys(rng, routes, 2500)
        assert not mismatches(tables, routes, keys), seed
        assert not mismatches(tables, routes, keys, "a1"), seed


def test_wrong_table_caught():
    rng = random.Random(7)
    routes = random_routes(rng, 150)
    tables = m.build_tables(routes, [], 0)
    keys = random_keys(rng, routes, 2500)
    target = next(key for key in keys if m.lookup_pass(tables, key, 0).end[1] == "leaf"
                  and m.lookup_pass(tables, key, 0).end[0] > 0)
    passed = m.lookup_pass(tables, target, 0)
    level = passed.end[0]
    table, address = passed.reads[-2]
    slot = m.key_fields(target)["dest"] >> (24 - 4 * level) & 0xF

    # clear the leaf bit and keep the parity good, so only the walk can tell
    data = tables.words[table][address] & m.mask(63) ^ 1 << (16 + slot)
    tables.write(table, address, data)
    caught = mismatches(tables, routes, keys)
    assert target in caught
    print(f"wrong table caught: leaf bit {slot} of table {table} word {address} cleared, "
          f"{len(caught)} of {len(keys)} keys differ")


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

WIDTHS = {"tables.hex": 20, "base.hex": 5, "keys.hex": 28, "expect_a0.hex": 24, "expect_a1.hex": 24}


def check_case(directory):
    lengths = {}
    for name, digits in WIDTHS.items():
        lines = (directory / name).read_text().splitlines()
        assert lines[0].startswith("// generated by model/lpm_model.py "), name
        assert lines[-1] == "F" * digits, name
        assert all(len(line) == digits and int(line, 16) >= 0 for line in lines[1:]), name
        lengths[name] = len(lines)
    assert lengths["keys.hex"] == lengths["expect_a0.hex"] == lengths["expect_a1.hex"]
    size = sum((directory / name).stat().st_size for name in WIDTHS)
    assert size < 1_000_000, (directory, size)


def test_cases():
    with tempfile.TemporaryDirectory() as scratch:
        for name in m.CASES:
            command = f"{name} --seed 1"
            case, tables, expect = m.generate(name, 1, scratch, command)
            check_case(Path(scratch) / name)
            differ = sum(a != b for a, b in zip(expect["a0"], expect["a1"]))
            assert (differ > 0) == (name == "a1"), (name, differ)

            committed = REPOSITORY / "tests" / "cases" / name
            if committed.exists():
                for file in WIDTHS:
                    assert filecmp.cmp(committed / file, Path(scratch) / name / file, shallow=False), \
                        f"tests/cases/{name}/{file} differs from the model"

        basic = m.CASES["basic"](random.Random(1))
        tables = m.build_tables(basic.routes, basic.labels, basic.label_base)
        ends = {p.end for key in basic.keys for p in m.lookup(tables, key, basic.label_base)[1]}
        for level in range(1, 7):
            assert (level, "leaf") in ends and (level, "default") in ends, level
        for end in [(0, "leaf"), ("label", "swap"), ("label", "pop"), ("label", "pop_route"),
                    ("label", "none"), ("label", "range")]:
            assert end in ends, end


TESTS = [test_node_decode, test_prefix_lengths, test_labels, test_parity,
         test_random_routes, test_wrong_table_caught, test_cases]

if __name__ == "__main__":
    for test in TESTS:
        test()
        print(f"{test.__name__}: pass")
    print("MODEL SELF-TEST PASS")
