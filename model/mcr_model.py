#!/usr/bin/env python3
"""Reference model of the Kendal-MCR lookup, OIF walk, punts, counters, token buckets and register map."""

import argparse
import sys
from dataclasses import dataclass

# Tables and commands
TABLE_WAY0 = 0
TABLE_WAY1 = 1
TABLE_STAR = 2
TABLE_OIF = 3
TABLE_RANGE = 4
TABLE_HIT = 5

OP_WRITE = 0
OP_READ = 1
OP_CLEAR = 2

RANGE_ENTRIES = 21
HIT_GROUPS = 25
LIST_LIMIT = 256
BLOCK_ID = 0x4B4D4301

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
RANGE_MASK = (1 << 69) - 1

# Register map
REG_ID = 0x000
REG_STATUS = 0x004
REG_FENCE = 0x008
REG_DATA = (0x010, 0x014, 0x018, 0x01C)
REG_COMMAND = 0x020
REG_RDATA = (0x030, 0x034, 0x038, 0x03C)
REG_ASSERT_RATE = 0x040
REG_ASSERT_DEPTH = 0x044
REG_REGISTER_RATE = 0x048
REG_REGISTER_DEPTH = 0x04C
REG_PUNT_PASSED = 0x050
REG_BUCKET_DROP_A = 0x054
REG_BUCKET_DROP_R = 0x058
REG_SLICE_BASE = 0x100

COUNTER_NAMES = ("LOOKUPS", "FORWARDS", "ASSERTS", "REGISTERS", "DROPS",
                 "PUNT_DROP_A", "PUNT_DROP_R", "LIST_CUTS", "CREDIT_EXCESS")


def field(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def put(value, msb, lsb):
    return (value & ((1 << (msb - lsb + 1)) - 1)) << lsb


# Hashes

def fold8(x):
    return (x ^ (x >> 8) ^ (x >> 16) ^ (x >> 24)) & 0xFF


def rotl8(b, n):
    n %= 8
    return ((b << n) | (b >> (8 - n))) & 0xFF


def way0_set(vrf, source, group):
    return fold8(source) ^ fold8(group) ^ vrf


def way1_set(vrf, source, group):
    return rotl8(fold8(source), 1) ^ rotl8(fold8(group), 3) ^ rotl8(vrf, 5)


def star_index(vrf, group):
    return fold8(group) ^ vrf


# Entry images

def sg_image(source, group, vrf, iif, assert_flag=0, register_flag=0, head=0, valid=1, spare=0):
    image = put(group, 31, 0) | put(source, 63, 32)
    image |= put(valid, 64, 64) | put(vrf, 72, 65) | put(iif, 84, 73)
    image |= put(assert_flag, 85, 85) | put(register_flag, 86, 86) | put(head, 94, 87)
    return image | (spare & ~((1 << 95) - 1) & MASK128)


def star_image(group, vrf, iif, assert_flag=0, register_flag=0, head=0, valid=1, spare=0):
    image = put(valid, 0, 0) | put(vrf, 8, 1) | put(group, 40, 9) | put(iif, 52, 41)
    image |= put(assert_flag, 53, 53) | put(register_flag, 54, 54) | put(head, 62, 55)
    return image | (spare & ~((1 << 63) - 1) & MASK128)


def range_image(prefix, length, vrf, iif, assert_flag=0, register_flag=0, head=0, valid=1, spare=0):
    image = put(valid, 0, 0) | put(vrf, 8, 1) | put(prefix, 40, 9) | put(length, 46, 41)
    image |= put(iif, 58, 47) | put(assert_flag, 59, 59) | put(register_flag, 60, 60) | put(head, 68, 61)
    return image | (spare & ~RANGE_MASK & MASK128)


def oif_image(interfaces, count, next_block=0, last=1, spare=0):
    assert len(interfaces) == 8
    image = 0
    for k, interface in enumerate(interfaces[:5]):
        image |= put(interface, 12 * k + 11, 12 * k)
    image |= put(count, 63, 60)
    for k, interface in enumerate(interfaces[5:]):
        image |= put(interface, 64 + 12 * k + 11, 64 + 12 * k)
    image |= put(next_block, 107, 100) | put(last, 108, 108)
    return image | (spare & ~((1 << 109) - 1) & MASK128)


@dataclass
class Candidate:
    kind: str
    entry: int
    valid: int
    vrf: int
    iif: int
    assert_flag: int
    register_flag: int
    head: int


def parse_sg(image, way, index):
    return Candidate("way%d" % way, index, field(image, 64, 64), field(image, 72, 65),
                     field(image, 84, 73), field(image, 85, 85), field(image, 86, 86),
                     field(image, 94, 87))


def parse_star(image, index):
    return Candidate("star", index, field(image, 0, 0), field(image, 8, 1), field(image, 52, 41),
                     field(image, 53, 53), field(image, 54, 54), field(image, 62, 55))


def parse_range(image, index):
    return Candidate("range", index, field(image, 0, 0), field(image, 8, 1), field(image, 58, 47),
                     field(image, 59, 59), field(image, 60, 60), field(image, 68, 61))


def hit_bit_of(candidate):
    if candidate.kind == "way0":
        return candidate.entry
    if candidate.kind == "way1":
        return 256 + candidate.entry
    if candidate.kind == "star":
        return 512 + candidate.entry
    return 768 + candidate.entry


@dataclass
class Request:
    vrf: int
    source: int
    group: int
    iif: int
    handle: int = 0
    traffic_class: int = 0
    direct: int = 0
    dr: int = 0


@dataclass
class Outcome:
    winner: object
    rpf: int
    fhm: int
    forward: int
    assert_punt: int
    register_trap: int
    drop: int

    @property
    def hit_bit(self):
        return hit_bit_of(self.winner) if self.winner else -1

    @property
    def head(self):
        return self.winner.head if self.winner else 0

    @property
    def punt_reason(self):
        if self.assert_punt:
            return 0
        if self.register_trap:
            return 1
        return None


@dataclass
class Descriptor:
    handle: int
    traffic_class: int
    first: int
    last: int
    count: int
    oif: int
    block: int


@dataclass
class Punt:
    reason: int
    slice_number: int
    vrf: int
    handle: int
    source: int
    group: int


class Tables:
    """Table contents shared by all slices (writes are broadcast)."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.sg = [[0] * 256, [0] * 256]
        self.star = [0] * 256
        self.oif = [0] * 256
        self.range = [0] * RANGE_ENTRIES

    def copy(self):
        other = Tables()
        other.sg = [list(self.sg[0]), list(self.sg[1])]
        other.star = list(self.star)
        other.oif = list(self.oif)
        other.range = list(self.range)
        return other

    def write(self, table, index, image):
        if table in (TABLE_WAY0, TABLE_WAY1):
            self.sg[table][index] = image & MASK128
        elif table == TABLE_STAR:
            self.star[index] = image & MASK64
        elif table == TABLE_OIF:
            self.oif[index] = image & MASK128
        elif table == TABLE_RANGE:
            self.range[index] = image & RANGE_MASK
        else:
            raise ValueError("table %d is not writable" % table)

    def read(self, table, index):
        if table in (TABLE_WAY0, TABLE_WAY1):
            return self.sg[table][index]
        if table == TABLE_STAR:
            return self.star[index]
        if table == TABLE_OIF:
            return self.oif[index]
        if table == TABLE_RANGE:
            return self.range[index]
        raise ValueError("table %d has no entry image" % table)

    # Match and longest prefix

    def candidates(self, request):
        v, s, g = request.vrf, request.source, request.group
        sg_hits = []
        for way, index in ((0, way0_set(v, s, g)), (1, way1_set(v, s, g))):
            image = self.sg[way][index]
            entry = parse_sg(image, way, index)
            if entry.valid and entry.vrf == v and field(image, 63, 32) == s and field(image, 31, 0) == g:
                sg_hits.append(entry)
        star_hit = None
        index = star_index(v, g)
        image = self.star[index]
        entry = parse_star(image, index)
        if entry.valid and entry.vrf == v and field(image, 40, 9) == g:
            star_hit = entry
        range_hit = None
        best = -1
        for n in range(RANGE_ENTRIES):
            image = self.range[n]
            entry = parse_range(image, n)
            length = min(field(image, 46, 41), 32)
            prefix = field(image, 40, 9)
            if not entry.valid or entry.vrf != v:
                continue
            if length and (prefix >> (32 - length)) != (g >> (32 - length)):
                continue
            if length > best:
                best = length
                range_hit = entry
        return sg_hits, star_hit, range_hit

    def lookup(self, request):
        sg_hits, star_hit, range_hit = self.candidates(request)
        if sg_hits:
            winner = sg_hits[0]
        else:
            winner = star_hit or range_hit
        fhm = int(bool(request.direct and request.dr and not sg_hits))
        if winner is None:
            return Outcome(None, 0, fhm, 0, 0, fhm, 1 - fhm)
        rpf = int(winner.iif == request.iif)
        if rpf:
            register = int(bool(winner.register_flag or fhm))
            return Outcome(winner, 1, fhm, 1, 0, register, 0)
        if winner.assert_flag:
            return Outcome(winner, 0, fhm, 0, 1, 0, 0)
        if winner.register_flag or fhm:
            return Outcome(winner, 0, fhm, 0, 0, 1, 0)
        return Outcome(winner, 0, fhm, 0, 0, 0, 1)

    # OIF walk

    def walk(self, head):
        """Blocks of the list at head as (block, image); the list is cut on its 256th block."""
        blocks = []
        block = head
        for number in range(1, LIST_LIMIT + 1):
            image = self.oif[block]
            blocks.append((block, image))
            if field(image, 108, 108):
                return blocks, False
            if number == LIST_LIMIT:
                return blocks, True
            block = field(image, 107, 100)
        raise AssertionError("unreachable")

    def descriptors(self, request, outcome):
        if not outcome.forward:
            return [], False
        blocks, cut = self.walk(outcome.head)
        result = []
        for k, (block, image) in enumerate(blocks):
            oif = field(image, 59, 0) | (field(image, 99, 64) << 60)
            last = int(k == len(blocks) - 1)
            result.append(Descriptor(request.handle, request.traffic_class, int(k == 0), last,
                                     field(image, 63, 60), oif, block))
        return result, cut


def punt_of(request, outcome, slice_number):
    reason = outcome.punt_reason
    if reason is None:
        return None
    return Punt(reason, slice_number, request.vrf, request.handle, request.source,
                request.group & ((1 << 28) - 1))


def list_checksum(descriptors):
    """32-bit digest of a list's descriptors, shared with the testbench's cases."""
    digest = 0
    for d in descriptors:
        word = field(d.oif, 31, 0) ^ field(d.oif, 63, 32) ^ field(d.oif, 95, 64)
        word ^= (d.count << 2) | (d.first << 1) | d.last
        digest = (((digest << 5) | (digest >> 27)) & MASK32) ^ word
    return digest


class SliceState:
    """Per-slice hit bits and counters."""

    def __init__(self, number):
        self.number = number
        self.hits = [0] * (HIT_GROUPS * 32)
        self.counters = [0] * len(COUNTER_NAMES)

    def account(self, outcome, cut=False):
        self.counters[0] += 1
        self.counters[1] += outcome.forward
        self.counters[2] += outcome.assert_punt
        self.counters[3] += outcome.register_trap
        self.counters[4] += outcome.drop
        self.counters[7] += int(cut)
        if outcome.winner:
            self.hits[outcome.hit_bit] = 1

    def hit_group(self, group):
        return sum(self.hits[32 * group + b] << b for b in range(32))

    def clear_hits(self, group, mask):
        for b in range(32):
            if (mask >> b) & 1:
                self.hits[32 * group + b] = 0


class TokenBucket:
    """16.16 count that gains rate every cycle up to depth tokens; full after reset."""

    ONE = 1 << 16

    def __init__(self, rate=0x10000, depth=16):
        self.rate = rate
        self.depth = depth
        self.level = depth << 16

    def tick(self):
        self.level = min(self.level + self.rate, self.depth << 16)

    def take(self):
        if self.level >= self.ONE:
            self.level -= self.ONE
            return True
        return False

    def passes(self, arrivals):
        """Punts passed for one arrival flag a cycle (take, then gain)."""
        passed = 0
        for arrival in arrivals:
            if arrival and self.take():
                passed += 1
            self.tick()
        return passed


# Register map

def register_name(address):
    address &= 0xFFC
    names = {REG_ID: "ID", REG_STATUS: "STATUS", REG_FENCE: "FENCE", REG_COMMAND: "COMMAND",
             REG_ASSERT_RATE: "ASSERT_RATE", REG_ASSERT_DEPTH: "ASSERT_DEPTH",
             REG_REGISTER_RATE: "REGISTER_RATE", REG_REGISTER_DEPTH: "REGISTER_DEPTH",
             REG_PUNT_PASSED: "PUNT_PASSED", REG_BUCKET_DROP_A: "BUCKET_DROP_A",
             REG_BUCKET_DROP_R: "BUCKET_DROP_R"}
    for k in range(4):
        names[REG_DATA[k]] = "DATA%d" % k
        names[REG_RDATA[k]] = "RDATA%d" % k
    if address in names:
        return names[address]
    if REG_SLICE_BASE <= address < REG_SLICE_BASE + 8 * 0x40:
        offset = address - REG_SLICE_BASE
        counter = (offset % 0x40) // 4
        if counter < len(COUNTER_NAMES):
            return "SLICE%d_%s" % (offset // 0x40, COUNTER_NAMES[counter])
    return None


def register_access_allowed(address, write):
    name = register_name(address)
    if name is None:
        return False
    if write and (name in ("ID", "STATUS") or name.startswith("RDATA")):
        return False
    return True


def command_allowed(value):
    table = field(value, 2, 0)
    op = field(value, 4, 3)
    index = field(value, 15, 8)
    if op == OP_WRITE or op == OP_READ:
        if table <= TABLE_RANGE:
            return table != TABLE_RANGE or index < RANGE_ENTRIES
        if table == TABLE_HIT and op == OP_READ:
            return index < HIT_GROUPS
        return False
    if op == OP_CLEAR:
        return table == TABLE_HIT and index < HIT_GROUPS
    return False


def command_word(table, op, index, slice_number=0):
    return put(table, 2, 0) | put(op, 4, 3) | put(index, 15, 8) | put(slice_number, 18, 16)


# Self-test

def selftest():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append("%s: got %s, want %s" % (name, hex(got) if isinstance(got, int) else got,
                                                     hex(want) if isinstance(want, int) else want))

    # Hash example of the specification. Its printed fold8(S) of 0x08 does not follow from the
    # definition (0x0A ^ 0x01 ^ 0x02 ^ 0x03 = 0x0A), so the sets below follow the definition.
    source, group = 0x0A010203, 0xEF010101
    check("fold8(S)", fold8(source), 0x0A)
    check("fold8(G)", fold8(group), 0xEE)
    check("way 0 set", way0_set(0, source, group), 0xE4)
    check("way 1 set", way1_set(0, source, group), 0x63)
    check("way 1 set of fold8(S) = 0x08", rotl8(0x08, 1) ^ rotl8(0xEE, 3), 0x67)
    check("(*,G) entry", star_index(0, group), 0xEE)
    check("rotl8", rotl8(0x81, 3), 0x0C)

    # Images
    check("sg image", sg_image(0x0A010203, 0xEF010101, 0x5A, 0x123, 1, 0, 0x77),
          0x3BA246B50A010203EF010101)
    check("oif interface 5", field(oif_image([0, 0, 0, 0, 0, 0xABC, 0, 0], 6), 75, 64), 0xABC)
    check("oif count", field(oif_image([0] * 8, 6, 9, 0), 63, 60), 6)
    check("oif next", field(oif_image([0] * 8, 6, 9, 0), 107, 100), 9)

    # Outcome table, one lookup a row
    t = Tables()
    t.write(TABLE_OIF, 1, oif_image([1, 2, 3, 4, 5, 6, 7, 8], 8, 2, 0))
    t.write(TABLE_OIF, 2, oif_image([9] * 8, 3))
    plain = (0x0A000001, 0xEF000001)
    asserting = (0x0A000002, 0xEF000102)
    registering = (0x0A000003, 0xEF000203)
    t.write(TABLE_WAY0, way0_set(0, *plain), sg_image(*plain, 0, 0x10, 0, 0, 1))
    t.write(TABLE_WAY0, way0_set(0, *asserting), sg_image(*asserting, 0, 0x10, 1, 0, 1))
    t.write(TABLE_WAY1, way1_set(0, *registering), sg_image(*registering, 0, 0x10, 0, 1, 1))
    t.write(TABLE_STAR, star_index(0, 0xEF000009), star_image(0xEF000009, 0, 0x20, 0, 0, 1))
    rows = [
        # name, source, group, iif, direct, dr, (forward, assert, register, drop)
        ("miss", 0x01010101, 0xE1000000, 0x10, 0, 0, (0, 0, 0, 1)),
        ("first-hop miss", 0x01010101, 0xE1000000, 0x10, 1, 1, (0, 0, 1, 0)),
        ("forward", *plain, 0x10, 0, 0, (1, 0, 0, 0)),
        ("forward, assert flag", *asserting, 0x10, 0, 0, (1, 0, 0, 0)),
        ("forward and register flag", *registering, 0x10, 0, 0, (1, 0, 1, 0)),
        ("forward and first-hop miss", 0x01010101, 0xEF000009, 0x20, 1, 1, (1, 0, 1, 0)),
        ("assert punt", *asserting, 0x11, 1, 1, (0, 1, 0, 0)),
        ("register trap, flag", *registering, 0x11, 0, 0, (0, 0, 1, 0)),
        ("register trap, first-hop miss", 0x01010101, 0xEF000009, 0x21, 1, 1, (0, 0, 1, 0)),
        ("drop, RPF failure", *plain, 0x11, 0, 0, (0, 0, 0, 1)),
        ("drop, (S,G) hit stops first-hop miss", *plain, 0x11, 1, 1, (0, 0, 0, 1)),
    ]
    for name, s, g, iif, direct, dr, want in rows:
        o = t.lookup(Request(0, s, g, iif, direct=direct, dr=dr))
        check("outcome " + name, (o.forward, o.assert_punt, o.register_trap, o.drop), want)

    # Both ways hit: way 0 wins
    both = (0x0A000004, 0xEF000404)
    t.write(TABLE_WAY0, way0_set(0, *both), sg_image(*both, 0, 0x30, head=1))
    t.write(TABLE_WAY1, way1_set(0, *both), sg_image(*both, 0, 0x31, head=2))
    o = t.lookup(Request(0, *both, 0x30))
    check("way 0 wins", (o.winner.kind, o.forward), ("way0", 1))

    # Longest prefix, then lowest entry
    t.write(TABLE_RANGE, 3, range_image(0xE9000000, 8, 0, 0x40, head=1))
    t.write(TABLE_RANGE, 2, range_image(0xE9800000, 9, 0, 0x41, head=2))
    t.write(TABLE_RANGE, 1, range_image(0xE9800000, 9, 0, 0x42, head=2))
    t.write(TABLE_RANGE, 0, range_image(0, 0, 0, 0x43, head=2))
    check("longest prefix", t.lookup(Request(0, 1, 0xE9812345, 0)).winner.entry, 1)
    check("shorter prefix", t.lookup(Request(0, 1, 0xE9012345, 0)).winner.entry, 3)
    check("length 0", t.lookup(Request(0, 1, 0xE1012345, 0)).winner.entry, 0)
    t.write(TABLE_RANGE, 4, range_image(0xE1012345, 40, 0, 0x44, head=2))
    check("length above 32", t.lookup(Request(0, 1, 0xE1012345, 0)).winner.entry, 4)
    check("hit bit of range", t.lookup(Request(0, 1, 0xE1012345, 0)).hit_bit, 772)

    # Walk and the 256-block cut
    descriptors, cut = t.descriptors(Request(0, *plain, 0x10, handle=5), t.lookup(Request(0, *plain, 0x10)))
    check("list length", len(descriptors), 2)
    check("list flags", [(d.first, d.last) for d in descriptors], [(1, 0), (0, 1)])
    check("list cut", cut, False)
    check("list checksum", list_checksum(descriptors), 0xE93D75F8)
    t.write(TABLE_OIF, 7, oif_image([0] * 8, 0, 7, 0))
    blocks, cut = t.walk(7)
    check("looping list", (len(blocks), cut), (256, True))
    t.write(TABLE_OIF, 8, oif_image([0] * 8, 1, 200, 0))
    blocks, cut = t.walk(8)
    check("unwritten list", (len(blocks), cut, blocks[1][0], blocks[2][0]), (256, True, 200, 0))

    # Punt fields, counters and hit bits
    request = Request(0, 0x01010101, 0xEF000009, 0x21, handle=0xABCDE, direct=1, dr=1)
    o = t.lookup(request)
    p = punt_of(request, o, 6)
    check("punt fields", (p.reason, p.slice_number, p.handle, p.source, p.group), (1, 6, 0xABCDE, 0x01010101, 0xF000009))
    state = SliceState(6)
    state.account(o)
    state.account(t.lookup(Request(0, 0x01010101, 0xE1000000, 0x10)))
    check("counters", state.counters[:5], [2, 0, 0, 1, 1])
    check("hit group", state.hit_group(o.hit_bit // 32), 1 << (o.hit_bit % 32))
    state.clear_hits(o.hit_bit // 32, 0xFFFFFFFF)
    check("hit group cleared", state.hit_group(o.hit_bit // 32), 0)

    # Token bucket
    bucket = TokenBucket(0x4000, 4)
    check("bucket burst then rate", bucket.passes([1] * 40), 4 + 9)
    bucket = TokenBucket()
    check("bucket at full rate", bucket.passes([1] * 100), 100)

    # Register map and commands
    check("ID name", register_name(0x003), "ID")
    check("no register at 0x00C", register_name(0x00C), None)
    check("slice 7 counter 8", register_name(0x100 + 0x40 * 7 + 32), "SLICE7_CREDIT_EXCESS")
    check("no counter 9", register_name(0x124), None)
    check("write to ID", register_access_allowed(REG_ID, True), False)
    check("range write of the last entry", command_allowed(command_word(TABLE_RANGE, OP_WRITE, RANGE_ENTRIES - 1)), True)
    check("range write past the last entry", command_allowed(command_word(TABLE_RANGE, OP_WRITE, RANGE_ENTRIES)), False)
    check("hit read 24", command_allowed(command_word(TABLE_HIT, OP_READ, 24)), True)
    check("hit write", command_allowed(command_word(TABLE_HIT, OP_WRITE, 0)), False)
    check("clear of table 0", command_allowed(command_word(TABLE_WAY0, OP_CLEAR, 0)), False)
    check("op 3", command_allowed(command_word(TABLE_WAY0, 3, 0)), False)
    check("table 6", command_allowed(command_word(6, OP_READ, 0)), False)

    for failure in failures:
        print("FAIL " + failure)
    print("selftest: %d failures" % len(failures))
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the known-answer checks")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
