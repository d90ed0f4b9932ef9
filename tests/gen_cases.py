#!/usr/bin/env python3

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fail_map as fm  # noqa: E402
from fail_map import Op  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")

MIN_RESET_NS = 100
TABLE_SLOTS = 4 * 2 * fm.BANK_DEPTH
ZERO_SEEDS = fm.Seeds([0, 0], [0] * 9, [0] * 9)

# STATUS bit 1 follows in_ready through a pclk synchroniser
READY_SEEN_PCLK = 4

# output modes of out_ready
OUT_HIGH = 0
OUT_RANDOM = 1
OUT_LOW = 2
OUT_STALLS = 3

# operations beyond the model's
DRAIN_BURST = 0x45
FAULT_ARM = 0x32
RACE_COVERAGE = 0x34
READY_COVERAGE = 0x36
STATUS_TRAIN = 0x25

# measurement numbers, as printed by the bench
INGRESS_RATE = 0
SLICE_RATE = 1
BACKLOG_STALL = 2
BACKLOG_NEXT = 3


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.ops = []
        self.used = set()
        self.seeds = fm.Seeds()

    # encoding
    def op(self, code, argument=0, data=0):
        self.ops.append((code, argument & 0xFFFF, data & ((1 << 40) - 1)))

    # ingress
    def record(self, address, step, gap=0, flags=0):
        assert 0 <= step < 16 and 0 <= gap < 0x1000
        reserved = self.rng.getrandbits(3) << 37
        self.op(Op.SEND, gap | flags, reserved | (step << 32) | address)

    def records(self, pairs, gap=0, flags=0):
        for address, step in pairs:
            self.record(address, step, gap, flags)

    def marker(self, gap=0, flags=0):
        junk = self.rng.getrandbits(36)
        self.op(Op.SEND, gap | flags, (self.rng.getrandbits(3) << 37) | (1 << 36) | junk)

    def wait_in(self, cycles=0):
        self.op(Op.WAIT_IN, cycles)

    def wait_clk(self, cycles):
        self.op(Op.WAIT_CLK, cycles)

    def wait_pclk(self, cycles):
        self.op(Op.WAIT_PCLK, cycles)

    def wait_windows(self, total):
        self.op(Op.WAIT_WINDOWS, total)

    def out_mode(self, mode, percent=50):
        self.op(Op.OUT_MODE, mode, percent)

    def wait_ready(self):
        self.op(Op.WAIT_READY)

    # an MBIST run that the bench ends after done, with the outcome shown before it
    def mbist_race(self, flags, bin_number, delay_ps):
        previous = predict(self).outcome
        self.op(Op.MBIST_RACE, flags, (bin_number << 32) | (previous << 24) | delay_ps)

    # rst_n during an MBIST run, at an entry edge or a number of cycles after done
    def mbist_reset(self, flags, cycles, parity):
        previous = predict(self).outcome
        self.op(Op.MBIST_RESET, flags, (parity << 32) | (previous << 24) | cycles)

    # apb
    def write(self, offset, value, flags=0):
        self.op(Op.APB_WRITE, offset, (flags << 32) | value)

    def read(self, offset, flags=0):
        self.op(Op.APB_READ, offset, flags << 32)

    def poll(self, offset, value, mask):
        self.op(Op.APB_POLL, offset, (value << 32) | mask)

    def wait_apb(self):
        self.op(Op.WAIT_APB)

    def wait_apb_start(self, pclk_cycles=0):
        self.op(Op.WAIT_APB_START)
        if pclk_cycles:
            self.wait_pclk(pclk_cycles)

    def clear(self):
        self.write(fm.CTRL, 1)
        self.wait_apb()
        self.poll(fm.CTRL, 0, 1)
        self.wait_apb()
        self.wait_ready()

    def write_seeds(self, seeds, flags=0):
        self.write(fm.SEED_SEL, seeds.sel[0], flags)
        self.write(fm.SEED_SEL + 4, seeds.sel[1], flags)
        for i in range(9):
            self.write(fm.SEED_H0 + 4 * i, seeds.h0[i], flags)
            self.write(fm.SEED_H1 + 4 * i, seeds.h1[i], flags)
        self.seeds = seeds

    def read_seeds(self):
        for offset in seed_offsets():
            self.read(offset)

    def read_counters(self):
        for offset in (fm.STATUS, fm.DROPS, fm.RECORDS, fm.WINDOWS, fm.OCCUPANCY, fm.LATENCY):
            self.read(offset)
        self.wait_apb()

    # resets
    def start(self, length=150):
        self.op(Op.BOTH_RESET, length)
        self.wait_ready()

    def core_reset(self, length=150, skip=0):
        self.op(Op.CORE_RESET, length, skip)

    def apb_reset(self, length=150, clear_taken=False):
        self.op(Op.APB_RESET, length, (fm.RESET_CLEAR_TAKEN << 32) if clear_taken else 0)

    def both_reset(self, length=150, skip=0):
        self.op(Op.BOTH_RESET, length, skip)

    # addresses
    def fresh(self, count, seeds=None, slice_number=None):
        seeds = seeds or self.seeds
        found = []
        while len(found) < count:
            address = self.rng.getrandbits(32)
            if address in self.used:
                continue
            if slice_number is not None and seeds.slice_of(address) != slice_number:
                continue
            self.used.add(address)
            found.append(address)
        return found

    def step(self):
        return self.rng.randrange(16)

    # output
    def write_files(self):
        self.op(Op.END)
        script_name = "%s.script.hex" % self.name
        model = fm.FailMerger()
        expected = model.run(self.ops)
        with open(os.path.join(CASES, script_name), "w") as handle:
            handle.write("// generated by tests/gen_cases.py\n")
            for code, argument, data in self.ops:
                handle.write("%02x%04x%010x\n" % (code, argument, data))
        with open(os.path.join(CASES, "%s.expect.hex" % self.name), "w") as handle:
            handle.write(fm.format_expected(expected, "tests/cases/" + script_name))
        return model


# SEL rows on address bits 30 and 31, so that those two bits name the slice
STEER_SEL = [1 << 30, 1 << 31]
STEER_MASK = 3 << 30


def steered(case, slice_number, fixed=0, fixed_mask=0):
    mask = fixed_mask | STEER_MASK
    while True:
        address = case.rng.getrandbits(32) & ~mask
        address |= (fixed & fixed_mask) | (slice_number << 30)
        if address not in case.used:
            case.used.add(address)
            return address


def interleave(groups):
    pairs = []
    for index in range(max(len(group) for group in groups)):
        for group in groups:
            if index < len(group):
                pairs.append((group[index], index % 16))
    return pairs


# Seeds whose even rows each pick one address bit and whose odd rows are
# zero, so the AND terms vanish and each bank index is a 4-bit field placed
# on index bits 0, 2, 4 and 6.
FIELD_BITS0 = (2, 6, 10, 14)
FIELD_BITS1 = (18, 21, 24, 27)
FIELD_SEEDS = fm.Seeds(STEER_SEL,
                       [1 << FIELD_BITS0[i // 2] if i % 2 == 0 and i < 8 else 0 for i in range(9)],
                       [1 << FIELD_BITS1[i // 2] if i % 2 == 0 and i < 8 else 0 for i in range(9)])
FIELD_MASK = sum(1 << bit for bit in FIELD_BITS0 + FIELD_BITS1)


def field_address(case, slice_number, field0, field1):
    fixed = 0
    for j in range(4):
        fixed |= ((field0 >> j) & 1) << FIELD_BITS0[j]
        fixed |= ((field1 >> j) & 1) << FIELD_BITS1[j]
    address = steered(case, slice_number, fixed, FIELD_MASK)
    spread = lambda field: sum(((field >> j) & 1) << (2 * j) for j in range(4))
    assert FIELD_SEEDS.indices(address) == (spread(field0), spread(field1))
    return address


# Keys of one 16-move chain per slice whose last victim can drain. K(2j)
# stands in bank 0 at field j with its bank-1 field j+1, K(2j+1) in bank 1
# at field j+1 with its bank-0 field j+1. The record R takes bank-0 field 0,
# and the chain walks K0 to K15 one slot on, so K16 leaves bank 0 for the
# stash with its bank-1 field 9 still free.
def drain_chain(case, slice_number):
    even = [field_address(case, slice_number, j, j + 1) for j in range(9)]
    odd = [field_address(case, slice_number, j + 1, j + 1) for j in range(8)]
    record = field_address(case, slice_number, 0, 1)
    return even + odd, record


# Seeds with H0_i on address bit i and H1_i on bit i + 9, under which every
# pair of bank indices is reachable from the low 18 address bits.
PLAIN_SEEDS = fm.Seeds(STEER_SEL, [1 << i for i in range(9)], [1 << (i + 9) for i in range(9)])


def plain_tables():
    if not PLAIN_TABLES[0]:
        for low in range(1 << 18):
            index0, index1 = PLAIN_SEEDS.indices(low)
            PLAIN_TABLES[0].setdefault(index0, low)
            PLAIN_TABLES[1].setdefault(index1, low)
    return PLAIN_TABLES


PLAIN_TABLES = ({}, {})


def full_slice(case, slice_number):
    by_index0, by_index1 = plain_tables()
    high = lambda: (case.rng.getrandbits(12) << 18) | (slice_number << 30)
    first = [by_index0[index] | high() for index in range(fm.BANK_DEPTH)]
    second = [by_index1[index] | high() for index in range(fm.BANK_DEPTH)]
    addresses = first + second
    assert len(set(addresses)) == len(addresses) and not case.used & set(addresses)
    case.used.update(addresses)
    return addresses


def seed_offsets():
    offsets = [fm.SEED_SEL, fm.SEED_SEL + 4]
    offsets += [fm.SEED_H0 + 4 * i for i in range(9)]
    offsets += [fm.SEED_H1 + 4 * i for i in range(9)]
    return offsets


# A run whose drops depend on the hash must predict none, with a stash
# margin, because the hardware folds its stash back later than the model.
def check_margin(case, model, peak=4):
    if model.stash_peak() > peak:
        raise SystemExit("%s: stash peak %d leaves no margin" % (case.name, model.stash_peak()))
    if model.drops:
        raise SystemExit("%s: %d drops predicted" % (case.name, model.drops))


def predict(case):
    model = fm.FailMerger()
    model.run(case.ops)
    return model


# fails cluster along rows and repeat at later steps
def fail_stream(case, count, distinct, known=()):
    known = list(known)
    fresh = []
    pairs = []
    for index in range(count):
        step = index * 16 // count
        remaining = count - index
        need = distinct - len(fresh)
        if need > 0 and (case.rng.random() < need / remaining or not (known or fresh)):
            if fresh and case.rng.random() < 0.3:
                address = (fresh[-1] + case.rng.randint(1, 4)) & fm.MASK32
                if address in case.used:
                    address = case.fresh(1)[0]
                case.used.add(address)
            else:
                address = case.fresh(1)[0]
            fresh.append(address)
        else:
            pool = known + fresh
            if fresh and case.rng.random() < 0.7:
                address = case.rng.choice(fresh[-64:])
            else:
                address = case.rng.choice(pool)
        pairs.append((address, step))
    return pairs, fresh


def workload():
    case = Case("workload", 1)
    case.start()
    case.out_mode(OUT_HIGH)
    distinct = TABLE_SLOTS * 4 // 10
    first, known = fail_stream(case, 3300, distinct)
    case.op(Op.MEASURE_START, INGRESS_RATE)
    case.records(first)
    case.marker(flags=fm.SEND_TIMED | fm.SEND_FIGURE)
    case.wait_in()
    case.op(Op.MEASURE_STOP, INGRESS_RATE)
    second, _ = fail_stream(case, 600, 160, known)
    case.records(second)
    case.wait_windows(1)
    case.wait_in(800)
    case.marker(flags=fm.SEND_TIMED)
    case.wait_windows(2)
    case.read_counters()
    check_margin(case, case.write_files())


def slice_rate():
    case = Case("slice_rate", 2)
    case.start()
    pool = case.fresh(300, slice_number=0)
    case.records((address, case.step()) for address in pool)
    case.records([(case.rng.choice(pool), case.step()) for _ in range(3100)])
    case.op(Op.WAIT_IN_LOW)
    case.wait_clk(64)
    case.op(Op.MEASURE_START, SLICE_RATE)
    case.wait_clk(3000)
    case.op(Op.MEASURE_STOP, SLICE_RATE)
    case.wait_in(1500)
    case.marker(flags=fm.SEND_TIMED)
    case.wait_windows(1)
    case.read_counters()
    check_margin(case, case.write_files())


# the FIFO head is released about 567 cycles after the CTRL write in this
# run, so the sweep starts inside the bank clear and ends after the release
CLEAR_SWEEP_FIRST = 550
CLEAR_SWEEP_LAST = 581


def latency():
    case = Case("latency", 3)
    case.start()
    case.read(fm.LATENCY)
    case.wait_apb()
    addresses = [case.fresh(1, slice_number=n)[0] for n in (0, 1, 2, 3, 0, 2)]

    # gaps of both parities, because a bank is read on even cycles only
    for index, address in enumerate(addresses):
        case.record(address, index, gap=40 + index % 2)
    case.wait_in(60)
    case.read(fm.LATENCY)
    case.wait_apb()
    for index, address in enumerate(reversed(addresses)):
        case.record(address, index + 6, gap=61 + index % 2)
    case.wait_in(60)
    case.read(fm.LATENCY, fm.APB_SAME_LATENCY | fm.APB_LATENCY_FIGURE)
    case.marker(gap=20, flags=fm.SEND_TIMED)
    case.wait_windows(1)
    case.read_counters()

    # one record per clear, sent at each cycle around the release of the FIFO head
    for offset in range(CLEAR_SWEEP_FIRST, CLEAR_SWEEP_LAST):
        case.write(fm.CTRL, 1)
        case.wait_apb()
        case.wait_clk(offset)
        case.record(case.fresh(1)[0], case.step(), flags=fm.SEND_HELD)
        case.wait_in(40)
        case.poll(fm.CTRL, 0, 1)
        case.wait_apb()
        case.read(fm.LATENCY)
        case.wait_apb()
    case.read_counters()
    check_margin(case, case.write_files())


def windows():
    case = Case("windows", 4)
    case.start()
    total = 0

    # empty and one-record windows
    case.marker(flags=fm.SEND_TIMED)
    total += 1
    case.wait_windows(total)
    case.read_counters()
    case.record(case.fresh(1)[0], 5, gap=10)
    case.marker(gap=30, flags=fm.SEND_TIMED)
    total += 1
    case.wait_windows(total)

    # back-to-back windows with unequal slice loads, then an empty window
    heavy = case.fresh(60, slice_number=2)
    light = case.fresh(2, slice_number=0)
    case.records((address, case.step()) for address in heavy + light)
    case.marker()
    case.record(case.fresh(1, slice_number=1)[0], 3)
    case.marker()
    case.marker()
    total += 3
    case.wait_windows(total)
    case.read_counters()

    # one address in adjacent cycles and at every spacing up to six cycles
    for spacing in range(1, 7):
        address = case.fresh(1)[0]
        for index in range(5):
            case.record(address, (spacing + 3 * index) % 16, gap=0 if index == 0 else spacing - 1)
    pair = case.fresh(2)
    for index in range(12):
        case.record(pair[index % 2], index)
    saturating = case.fresh(1)[0]
    case.records([(saturating, index % 16) for index in range(300)])
    case.wait_in(800)
    case.marker(flags=fm.SEND_TIMED)
    total += 1
    case.wait_windows(total)

    # new and recurring entries over several windows
    known = sorted(case.used)
    for _ in range(3):
        pairs = [(case.rng.choice(known), case.step()) for _ in range(40)]
        pairs += [(address, case.step()) for address in case.fresh(30)]
        case.rng.shuffle(pairs)
        case.records(pairs)
        case.marker()
        total += 1
    case.wait_windows(total)

    # random and long stalls on out_ready, with more entries than the drain FIFO holds
    case.out_mode(OUT_RANDOM, 40)
    case.records((address, case.step()) for address in case.fresh(250))
    case.marker()
    total += 1
    case.wait_windows(total)
    case.out_mode(OUT_STALLS)
    case.records((address, case.step()) for address in case.fresh(300))
    case.marker()
    total += 1
    case.wait_windows(total)
    case.out_mode(OUT_HIGH)
    case.read_counters()

    # one full slice at a time, which the merger must pass at one word a cycle
    case.write_seeds(PLAIN_SEEDS)
    for slice_number in range(4):
        case.clear()
        case.records((address, case.step()) for address in full_slice(case, slice_number))
        case.wait_in(1500)
        case.marker(flags=fm.SEND_TIMED)
        total += 1
        case.wait_windows(total)

    # Slice 3 ends an empty window first and has entries of the next one
    # waiting while slice k still drains under back-pressure. When slice k
    # gives the window's last beat, slice 3 must not be granted before the
    # window-end word.
    by_index0, _ = plain_tables()
    for slice_number in range(3):
        case.clear()
        case.records((address, case.step()) for address in full_slice(case, slice_number)[:600])
        case.wait_in(1500)
        case.out_mode(OUT_RANDOM, 40)
        case.marker()
        early = [by_index0[index] | (case.rng.getrandbits(12) << 18) | (3 << 30) for index in range(8)]
        case.used.update(early)
        case.records((address, case.step()) for address in early)
        case.marker()
        total += 2
        case.wait_windows(total)
        case.out_mode(OUT_HIGH)

    # the drain FIFO filled behind a low out_ready, then emptied in one burst
    case.out_mode(OUT_LOW)
    case.marker()
    total += 1
    case.wait_clk(3000)
    case.op(DRAIN_BURST, 512)
    case.wait_windows(total)
    case.read_counters()
    check_margin(case, case.write_files())


def overflow():
    case = Case("overflow", 5)
    case.start()
    case.write_seeds(ZERO_SEEDS)
    case.clear()
    case.read_seeds()
    case.read_counters()

    # two bank slots and sixteen stash entries at index 0 of slice 0
    stored = case.fresh(18)
    for address in stored[:17]:
        case.record(address, 1, gap=40)
    case.wait_in(60)
    case.read_counters()
    case.record(stored[17], 2, gap=40)
    case.marker()
    case.wait_windows(1)
    case.read_counters()

    dropped = case.fresh(3)
    case.record(dropped[0], 4, gap=40)
    case.record(dropped[1], 5)
    hits = [(case.rng.choice(stored), case.step()) for _ in range(60)]
    case.records(hits)
    case.record(dropped[2], 6)
    case.records((address, 7) for address in stored)
    case.record(dropped[0], 8)
    case.wait_in(100)
    case.read_counters()
    case.marker()
    case.wait_windows(2)

    # a lone record while the stash holds entries that can never move
    case.record(stored[0], 9, gap=300)
    case.record(stored[17], 9, gap=300)
    case.wait_in(100)
    case.read_counters()
    case.marker(flags=fm.SEND_TIMED)
    case.wait_windows(3)
    model = predict(case)
    if model.drops != 4 or len(model.entries) != 18:
        raise SystemExit("overflow: model gives %d drops" % model.drops)
    total = 3

    # a marker in the cycle after a hit on each stored address, sixteen of
    # which stand in the stash, so the merge must land before the scan reads it
    for address in stored:
        case.record(address, 10, gap=40)
        case.marker()
        total += 1
        case.wait_windows(total)

    # Every slice takes 18 addresses and drops the 19th, with all H rows zero
    # and then all ones, because either puts every address on index 0 of both
    # banks. A seed bit stuck at the other value moves some addresses away.
    for row in (0, fm.MASK32):
        case.write_seeds(fm.Seeds(STEER_SEL, [row] * 9, [row] * 9))
        case.clear()
        keys = [[steered(case, number) for _ in range(19)] for number in range(4)]
        case.records(interleave(keys), gap=12)
        case.wait_in(100)
        case.read_counters()
        again = [(address, case.step()) for group in keys for address in group]
        case.rng.shuffle(again)
        case.records(again)
        case.wait_in(100)
        case.read_counters()
        case.marker()
        total += 1
        case.wait_windows(total)
        model = predict(case)
        if model.drops != 8 or len(model.entries) != 72:
            raise SystemExit("overflow: %d drops with rows %08x" % (model.drops, row))

    # long chains over four slots a bank in every slice, then every key hit twice
    case.write_seeds(fm.Seeds(STEER_SEL, [1 << 4, 1 << 13] + [0] * 7, [1 << 22, 1 << 27] + [0] * 7))
    case.clear()
    keys = [[steered(case, number) for _ in range(18)] for number in range(4)]
    case.records(interleave(keys), gap=12)
    again = [(address, case.step()) for group in keys for address in group] * 2
    case.rng.shuffle(again)
    case.records(again)
    case.wait_in(100)
    case.read_counters()
    case.marker()
    total += 1
    case.wait_windows(total)
    model = predict(case)
    if model.drops or max(item.stash_peak for item in model.slices) < 8:
        raise SystemExit("overflow: sparse seeds give no long chains")

    # A chain whose last victim can drain, behind 0 to 15 parked entries that
    # cannot, in every slice. Once it has drained, 16 - parked more entries
    # park and the next new address is dropped, one drop a slice.
    case.write_seeds(FIELD_SEEDS)
    for parked in range(16):
        case.clear()
        cluster = [[field_address(case, number, 15, 15) for _ in range(19)] for number in range(4)]
        chains = [drain_chain(case, number) for number in range(4)]
        case.records(interleave([group[:2 + parked] for group in cluster]), gap=12)
        case.records(interleave([keys for keys, _ in chains]), gap=12)
        case.records(interleave([[record] for _, record in chains]), gap=12)
        case.wait_in(300)
        case.records(interleave([group[2 + parked:] for group in cluster]), gap=12)
        case.wait_in(100)
        case.read(fm.DROPS)
        case.read(fm.OCCUPANCY)
        case.wait_apb()
        if parked % 5 == 0:
            case.marker()
            total += 1
            case.wait_windows(total)
        model = predict(case)
        if model.drops != 4 or len(model.entries) != 4 * 36:
            raise SystemExit("overflow: drain chain gives %d drops" % model.drops)
    case.write_files()


def apb():
    case = Case("apb", 6)
    case.start()

    # reset values
    for offset in (fm.CTRL, fm.STATUS) + fm.CORE_REGISTERS:
        case.read(offset)
    case.read_seeds()

    # unknown addresses and read-only registers
    unknown = (0x01C, 0x020, 0x0FC, 0x108, 0x13C, 0x164, 0x17C, 0x1A4, 0x1C0, 0x800, 0xFFC)
    for offset in unknown:
        case.read(offset)
        case.write(offset, case.rng.getrandbits(32))
    for offset in (fm.STATUS,) + fm.CORE_REGISTERS:
        case.write(offset, 0xFFFFFFFF)
        case.read(offset)

    # read and write of every seed row, byte lanes 1:0 ignored
    for offset in seed_offsets():
        case.write(offset, 0xFFFFFFFF)
        case.read(offset)
        case.write(offset, 0)
        case.read(offset | 2)
        case.write(offset | 1, case.rng.getrandbits(32))
        case.read(offset)
    case.write_seeds(fm.Seeds())
    case.read_seeds()
    case.write(fm.CTRL, 0)
    case.read(fm.CTRL)
    case.wait_apb()

    # seed writes in mid-window act only after the clear
    first = case.fresh(150)
    case.records((address, 0) for address in first)
    case.wait_clk(40)
    case.write_seeds(ZERO_SEEDS)
    case.wait_apb()
    case.records((address, 1) for address in reversed(first))
    case.records((address, 2) for address in case.fresh(40))
    case.marker()
    case.wait_windows(1)
    case.read_counters()
    case.read_seeds()
    case.clear()
    case.read_counters()
    collide = case.fresh(20)
    case.records((address, 3) for address in collide)
    case.wait_in(2000)
    case.read_counters()
    case.marker()
    case.wait_windows(2)

    # records that arrive during a clear are all folded after it
    case.write_seeds(fm.Seeds())
    case.write(fm.CTRL, 1)
    case.wait_apb()
    case.wait_clk(30)
    case.records((address, case.step()) for address in case.fresh(200))
    case.poll(fm.CTRL, 0, 1)
    case.wait_apb()
    case.wait_in(400)
    for offset in (fm.STATUS, fm.DROPS, fm.RECORDS, fm.OCCUPANCY):
        case.read(offset)
    case.marker()
    case.wait_windows(3)

    # clear during a window's drain, records behind the marker in the FIFO
    case.write_seeds(fm.Seeds())
    case.clear()
    case.records((address, case.step()) for address in case.fresh(600))
    case.out_mode(OUT_RANDOM, 30)
    case.marker()
    case.wait_in()
    case.records(((address, case.step()) for address in case.fresh(400)), flags=fm.SEND_CUT)
    case.wait_clk(300)
    case.write(fm.CTRL, 1, fm.APB_CUT)
    case.read(fm.CTRL, fm.APB_PENDING)
    case.read(fm.STATUS, fm.APB_PENDING)
    case.write(fm.CTRL, 1, fm.APB_MERGED)
    case.wait_apb()
    case.wait_windows(4)
    case.poll(fm.CTRL, 0, 1)
    case.out_mode(OUT_HIGH)
    case.wait_in(200)
    case.marker()
    case.wait_windows(5)
    case.read(fm.OCCUPANCY)
    case.read(fm.WINDOWS)
    case.read(fm.DROPS)
    case.read(fm.STATUS)
    case.wait_apb()
    case.clear()
    case.read_counters()
    check_margin(case, case.write_files())


def mbist():
    case = Case("mbist", 7)
    case.start()
    case.records((address, case.step()) for address in case.fresh(120))
    case.marker()
    case.wait_windows(1)

    # entries in the drain FIFO and records in the ingress FIFO
    case.out_mode(OUT_LOW)
    case.records((address, case.step()) for address in case.fresh(20))
    case.marker()
    case.records((address, case.step()) for address in case.fresh(700))
    case.wait_clk(1200)
    case.op(Op.MBIST_ENTER, 0, 1)
    case.read(fm.STATUS, fm.APB_CORE_BUSY)
    case.read(fm.DROPS, fm.APB_CORE_BUSY)
    case.read(fm.CTRL)
    case.wait_apb()
    case.op(Op.MBIST_EXIT)
    case.read(fm.STATUS, fm.APB_CORE_BUSY)
    case.read(fm.RECORDS, fm.APB_CORE_BUSY)
    case.wait_apb()
    case.wait_ready()
    case.out_mode(OUT_HIGH)
    case.wait_pclk(READY_SEEN_PCLK)
    case.read_counters()

    # the map is empty and traffic resumes
    case.marker(flags=fm.SEND_TIMED)
    case.wait_windows(3)
    case.records((address, case.step()) for address in case.fresh(80))
    case.marker()
    case.wait_windows(4)
    case.read_counters()

    # Each of the 12 SRAMs in turn reads a stuck bit in one session. Every
    # second run ends with mbist_en falling in the cycle in which done is seen.
    case.op(FAULT_ARM)
    for index in range(9):
        case.op(Op.MBIST_ENTER, fm.MBIST_EXPECT_FAIL | (fm.MBIST_PROMPT_EXIT if index % 2 else 0))
        case.op(Op.MBIST_EXIT)
        case.wait_ready()
        case.wait_pclk(READY_SEEN_PCLK)
        case.read(fm.STATUS)
        case.wait_apb()

    # the last three with STATUS read back to back, at both read alignments
    case.mbist_race(fm.MBIST_EXPECT_FAIL | fm.MBIST_ANY_PHASE, 0, MBIST_FALL_PS)
    for bin_number in (7, 27):
        case.mbist_race(fm.MBIST_EXPECT_FAIL, bin_number, MBIST_FALL_PS)

    # the outcome survives a clear and presetn, and rst_n clears it
    case.clear()
    case.wait_pclk(READY_SEEN_PCLK)
    case.read(fm.STATUS)
    case.wait_apb()
    case.apb_reset(MIN_RESET_NS)
    case.read(fm.STATUS)
    case.read(fm.STATUS)
    case.wait_apb()
    case.apb_reset(MIN_RESET_NS)
    case.op(STATUS_TRAIN, 4, predict(case).outcome << 8)
    case.core_reset(MIN_RESET_NS)
    case.read(fm.STATUS, fm.APB_CORE_BUSY)
    case.wait_apb()
    case.wait_ready()
    case.wait_pclk(READY_SEEN_PCLK)
    case.read(fm.STATUS)
    case.wait_apb()

    # a clean run after the failing ones, then both resets together
    case.op(Op.MBIST_ENTER, fm.MBIST_PROMPT_EXIT)
    case.op(Op.MBIST_EXIT)
    case.wait_ready()
    case.wait_pclk(READY_SEEN_PCLK)
    case.read(fm.STATUS)
    case.wait_apb()
    case.both_reset(MIN_RESET_NS)
    case.read(fm.STATUS, fm.APB_CORE_BUSY)
    case.wait_apb()
    case.wait_ready()
    case.records((address, case.step()) for address in case.fresh(80))
    case.marker(flags=fm.SEND_TIMED)
    case.wait_windows(5)
    case.read_counters()

    # a word waiting on out_* and records entering when mbist_en rises
    case.out_mode(OUT_LOW)
    case.records((address, case.step()) for address in case.fresh(40))
    case.marker()
    case.wait_clk(1500)
    case.records(((address, case.step()) for address in case.fresh(300)), gap=1)
    case.wait_clk(100)
    case.op(Op.MBIST_ENTER, fm.MBIST_IN_TRAFFIC, 1)
    case.op(Op.MBIST_EXIT)
    case.wait_ready()
    case.out_mode(OUT_HIGH)
    case.wait_pclk(READY_SEEN_PCLK)
    case.read_counters()
    case.records((address, case.step()) for address in case.fresh(60))
    case.marker(flags=fm.SEND_TIMED)
    case.wait_windows(7)
    case.read_counters()
    check_margin(case, case.write_files())


def reset_core():
    case = Case("reset_core", 8)
    case.start()

    # shadows that give each slice two slots and the stash only
    programmed = fm.Seeds(fm.RESET_SEL, [0] * 9, [0] * 9)
    case.write_seeds(programmed)
    case.wait_apb()

    # a stalled drain, a pending clear and a counter read in flight
    case.records((address, case.step()) for address in case.fresh(50))
    case.out_mode(OUT_LOW)
    case.marker()
    case.records((address, case.step()) for address in case.fresh(30))
    case.wait_clk(200)
    case.write(fm.CTRL, 1)
    case.wait_apb()
    case.read(fm.CTRL, fm.APB_PENDING)
    case.wait_apb()
    case.records((address, case.step()) for address in case.fresh(200))
    case.read(fm.DROPS, fm.APB_RACE)
    case.wait_apb_start(2)
    case.core_reset(skip=1)

    # a record offered in the first cycle after the reset
    first = case.fresh(1, programmed, 3)[0]
    case.record(first, 6)
    case.read(fm.WINDOWS, fm.APB_CORE_BUSY)
    case.wait_apb()
    case.wait_ready()
    case.out_mode(OUT_HIGH)
    case.wait_in(50)
    case.read(fm.CTRL)
    case.read_seeds()
    case.read_counters()

    # programmed seeds: slice 0 overflows after 18 addresses, the others do not
    pairs = [(address, 1) for address in case.fresh(20, programmed, 0)]
    pairs += [(address, 2) for address in case.fresh(18, programmed, 1)]
    pairs += [(address, 3) for address in case.fresh(5, programmed, 2)]
    case.rng.shuffle(pairs)
    case.records(pairs, gap=1)
    case.wait_in(2000)
    case.read_counters()
    case.marker(flags=fm.SEND_TIMED)
    case.wait_windows(2)
    model = case.write_files()
    if model.drops != 2:
        raise SystemExit("reset_core: model gives %d drops" % model.drops)


def reset_apb():
    case = Case("reset_apb", 9)
    case.start()
    case.write_seeds(ZERO_SEEDS)
    case.clear()

    # presetn in mid-traffic during a seed write
    first = case.fresh(10)
    case.records((address, 1) for address in first)
    case.write(fm.SEED_H0 + 12, 0x12345678)
    case.wait_apb_start()
    case.apb_reset()
    case.read(fm.STATUS)
    case.read_seeds()
    case.read(fm.CTRL)
    case.wait_apb()
    case.records((address, 2) for address in case.fresh(10))
    case.records((address, 3) for address in first[:4])
    case.wait_in(2000)
    case.read_counters()
    case.marker(flags=fm.SEND_TIMED)
    case.wait_windows(1)

    # presetn during a counter read
    case.read(fm.RECORDS)
    case.wait_apb_start(3)
    case.apb_reset()
    case.read(fm.RECORDS)
    case.read(fm.DROPS)
    case.read_seeds()
    case.wait_apb()

    # presetn with a clear pending behind a stalled drain
    case.out_mode(OUT_LOW)
    case.marker()
    case.wait_clk(100)
    case.write(fm.CTRL, 1, fm.APB_MERGED)
    case.read(fm.CTRL, fm.APB_PENDING)
    case.wait_apb()
    case.wait_pclk(4)
    case.apb_reset(clear_taken=True)
    case.read(fm.CTRL)
    case.wait_apb()
    case.out_mode(OUT_HIGH)
    case.wait_windows(2)
    case.wait_clk(1200)

    # that clear has ended without an acknowledge: records flow again, under the reset seeds
    case.records((address, 5) for address in case.fresh(20))
    case.wait_in(2000)
    case.read_counters()
    case.marker(flags=fm.SEND_TIMED)
    case.wait_windows(3)
    case.clear()
    case.read_counters()
    case.read_seeds()

    # reset seeds are active again: twenty colliding addresses all fit
    case.records((address, 4) for address in case.fresh(20))
    case.wait_in(2000)
    case.read_counters()
    case.marker(flags=fm.SEND_TIMED)
    case.wait_windows(4)
    model = case.write_files()
    if model.drops:
        raise SystemExit("reset_apb: model gives drops")


def reset_min():
    case = Case("reset_min", 10)
    case.start(MIN_RESET_NS)
    windows = 0

    def check_traffic():
        nonlocal windows
        case.records((address, case.step()) for address in case.fresh(3))
        case.marker(flags=fm.SEND_TIMED)
        windows += 1
        case.wait_windows(windows)
        case.read(fm.RECORDS)
        case.read(fm.OCCUPANCY)
        case.wait_apb()

    check_traffic()

    # core reset at every clk cycle of a counter read
    for offset in range(24):
        case.read(fm.WINDOWS, fm.APB_RACE)
        case.wait_apb_start()
        case.wait_clk(offset)
        case.core_reset(MIN_RESET_NS)
        case.record(case.fresh(1)[0], offset % 16)
        case.wait_apb()
        case.read(fm.STATUS, fm.APB_CORE_BUSY)
        case.wait_apb()
        case.wait_ready()
        check_traffic()

    # apb reset at every pclk cycle of a counter read
    for offset in range(8):
        case.read(fm.RECORDS)
        case.wait_apb_start(offset)
        case.apb_reset(MIN_RESET_NS)
        case.read(fm.STATUS)
        case.read(fm.WINDOWS)
        case.wait_apb()
        check_traffic()

    # both resets together
    for offset in range(6):
        case.read(fm.OCCUPANCY, fm.APB_RACE)
        case.wait_apb_start()
        case.wait_clk(3 * offset)
        case.both_reset(MIN_RESET_NS)
        case.marker()
        case.read(fm.STATUS, fm.APB_CORE_BUSY)
        case.wait_apb()
        case.wait_ready()
        windows += 1
        check_traffic()

    # presetn, and a second rst_n, at each point of the seed copy after rst_n
    for offset in range(0, 48, 2):
        case.core_reset(MIN_RESET_NS)
        case.wait_clk(offset)
        case.apb_reset(MIN_RESET_NS)
        case.wait_ready()
    for offset in range(0, 48, 3):
        case.core_reset(MIN_RESET_NS)
        case.wait_clk(offset)
        case.core_reset(MIN_RESET_NS)
        case.wait_ready()
    check_traffic()
    case.read_counters()
    check_margin(case, case.write_files())


def blocks():
    case = Case("blocks", 11)
    case.start()
    quarter = TABLE_SLOTS // 4
    windows = 0

    def window(addresses):
        nonlocal windows
        case.records((address, case.step()) for address in addresses)
        case.marker(flags=fm.SEND_TIMED)
        windows += 1
        case.wait_windows(windows)
        case.read_counters()

    # an aligned block of 1,024 addresses
    base = case.rng.getrandbits(22) << 10
    window(base + offset for offset in range(quarter))
    case.clear()

    # a column: one column address in 1,024 rows
    column = case.rng.getrandbits(12)
    row_base = case.rng.getrandbits(10) << 22
    window(row_base | (row << 12) | column for row in range(quarter))
    case.clear()

    # four rows and four columns crossing them
    addresses = set()
    rows = [case.rng.getrandbits(20) << 12 for _ in range(4)]
    for row in rows:
        addresses.update(row | column for column in range(0, 4096, 32))
    columns = [case.rng.getrandbits(12) for _ in range(4)]
    top = case.rng.getrandbits(3) << 29
    for column in columns:
        addresses.update(top | (row << 12) | column for row in range(0, 1 << 17, 1 << 10))
    ordered = sorted(addresses)
    case.rng.shuffle(ordered)
    window(ordered)
    check_margin(case, case.write_files(), peak=8)


def backlog():
    case = Case("backlog", 12)
    case.start()
    distinct = TABLE_SLOTS * 4 // 10
    first, known = fail_stream(case, 1700, distinct)
    case.records(first)
    case.marker(flags=fm.SEND_TIMED)
    case.wait_in()
    case.op(Op.STALL_START, BACKLOG_STALL)
    second, _ = fail_stream(case, 1100, 150, known)
    case.records(second)
    case.wait_windows(1)
    case.wait_clk(600)
    case.op(Op.STALL_STOP, BACKLOG_STALL)
    case.op(Op.STALL_START, BACKLOG_NEXT)
    case.wait_in()
    case.op(Op.STALL_STOP, BACKLOG_NEXT)
    case.wait_clk(800)
    case.marker(flags=fm.SEND_TIMED)
    case.wait_windows(2)
    case.read_counters()
    check_margin(case, case.write_files())


# MBIST outcome races, run with +sram_fault_ns=0 +sram_fault_stride=2 so that
# the even sessions fail. A run aims mbist_done at a 1 ns bin of two pclk
# periods, which sets both the phase of pclk and the alignment of the
# back-to-back STATUS reads. The first run measures the run's length.
PHASE_BINS = 40

# the bench's clk toggles every 4.348 ns at the 1 ps resolution
CLK_PS = 8696
MBIST_FALL_PS = CLK_PS + 1000

# rst_n from before the outcome is held to after the pclk side shows it
RESET_PULSE_PS = [3000] + [cycles * CLK_PS + 1000 for cycles in (2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 17)]


def race(name, seed, flags, bins, delays):
    case = Case(name, seed)
    case.start()
    case.mbist_race(flags | fm.MBIST_EXPECT_FAIL | fm.MBIST_ANY_PHASE, 0, delays[0])
    session = 1
    for bin_number in bins:
        for _ in range(2):
            argument = flags | (fm.MBIST_EXPECT_FAIL if session % 2 == 0 else 0)
            case.mbist_race(argument, bin_number, delays[session % len(delays)])
            session += 1
    case.op(RACE_COVERAGE, 3, (bins[-1] << 8) | bins[0])
    case.read(fm.STATUS)
    case.wait_apb()
    case.write_files()


def races():
    half = PHASE_BINS // 2
    for part, bins in (("a", range(half)), ("b", range(half, PHASE_BINS))):
        bins = list(bins)
        race("race_fall_" + part, 20, 0, bins, [MBIST_FALL_PS])
        race("race_reset_" + part, 21, fm.MBIST_END_BY_RESET, bins, [MBIST_FALL_PS])
        race("race_pulse_" + part, 22, fm.MBIST_END_BY_RESET, bins, RESET_PULSE_PS)


# traffic after the last reset, with an empty map
def first_window(case, count):
    case.read(fm.STATUS)
    case.records((address, case.step()) for address in case.fresh(count))
    case.marker(flags=fm.SEND_TIMED)
    case.wait_windows(1)
    case.read_counters()


# STATUS bit 1 against the core's ready flag. Each session aims the fall, by
# rst_n or by an MBIST entry that mbist_en ends before done, at one of the 40
# bins, and the initialisation after it gives a rise at the phase it meets.
def ready_race(name, seed, flags):
    case = Case(name, seed)
    case.start()
    case.wait_pclk(READY_SEEN_PCLK)
    for bin_number in range(PHASE_BINS):
        case.op(Op.READY_RACE, flags, bin_number)
    case.op(READY_COVERAGE, flags, (PHASE_BINS - 1) << 8)
    first_window(case, 20)
    case.write_files()


def ready_races():
    ready_race("ready_reset", 24, 0)
    ready_race("ready_mbist", 25, fm.READY_BY_MBIST)


# rst_n during MBIST with mbist_en held high, run with +sram_fault_ns=0
# +sram_fault_stride=2 like the races. A session is one BIST_EN rise, and the
# even sessions fail. The first run measures the run's length.
def mbist_reset():
    case = Case("mbist_reset", 23)
    case.start()
    case.mbist_race(fm.MBIST_EXPECT_FAIL | fm.MBIST_ANY_PHASE, 0, MBIST_FALL_PS)
    session = 1

    # rst_n at entry edges before and after BIST_EN rises, and in March C-
    for index, edge in enumerate((2, 4, 6, 8, 2500)):
        if edge > 7:
            session += 1
        flags = fm.MBIST_EXPECT_FAIL if session % 2 == 0 else 0
        case.mbist_reset(flags, edge, index % 2)
        session += 1

    # rst_n 100 cycles after done, with the outcome shown
    first = fm.MBIST_FIRST_FAIL if session % 2 == 0 else 0
    flags = fm.MBIST_EXPECT_FAIL if (session + 1) % 2 == 0 else 0
    case.mbist_reset(first | flags | fm.MBIST_AFTER_DONE, 100, 0)
    session += 2

    # mbist_en falls while rst_n is low, in March C- and after done
    case.mbist_reset(fm.MBIST_DROP_IN_RESET, 2500, 1)
    session += 1
    first = fm.MBIST_FIRST_FAIL if session % 2 == 0 else 0
    case.mbist_reset(first | fm.MBIST_AFTER_DONE | fm.MBIST_DROP_IN_RESET, 100, 0)

    first_window(case, 40)
    case.write_files()


def main():
    os.makedirs(CASES, exist_ok=True)
    for generate in (workload, slice_rate, latency, windows, overflow, apb, mbist,
                     reset_core, reset_apb, reset_min, blocks, backlog, races, ready_races, mbist_reset):
        generate()


if __name__ == "__main__":
    main()
