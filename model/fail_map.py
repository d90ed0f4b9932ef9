#!/usr/bin/env python3
import argparse
import sys

MASK32 = 0xFFFFFFFF

BANK_DEPTH = 512
STASH_DEPTH = 16
KICK_LIMIT = 16
HASH_BITS = 9

RESET_SEL = (0x90A1542F, 0x0E055E71)
RESET_H0 = (0xBB10BDDB, 0xCB89125F, 0xD6B372F9, 0xBEC9C794, 0xB9B61980,
            0xBA38C7CA, 0xFA9B7EC3, 0x29ABCA8C, 0xC66436CA)
RESET_H1 = (0xD4F039D9, 0xF8139AD8, 0xFF815DC7, 0x65210432, 0x7C1E4130,
            0x8F2F04B6, 0x29B72F90, 0x12E9DF3C, 0xA851525E)

# register map
CTRL = 0x000
STATUS = 0x004
DROPS = 0x008
RECORDS = 0x00C
WINDOWS = 0x010
OCCUPANCY = 0x014
LATENCY = 0x018
SEED_SEL = 0x100
SEED_H0 = 0x140
SEED_H1 = 0x180
CORE_REGISTERS = (DROPS, RECORDS, WINDOWS, OCCUPANCY, LATENCY)


# script line: bits 63:56 operation, 55:40 argument, 39:0 data
class Op:
    SEND = 0x01
    WAIT_IN = 0x02
    WAIT_CLK = 0x03
    WAIT_WINDOWS = 0x04
    OUT_MODE = 0x05
    WAIT_READY = 0x06
    WAIT_PCLK = 0x07
    CORE_RESET = 0x10
    APB_RESET = 0x11
    BOTH_RESET = 0x12
    APB_WRITE = 0x20
    APB_READ = 0x21
    APB_POLL = 0x22
    WAIT_APB = 0x23
    WAIT_APB_START = 0x24
    MBIST_ENTER = 0x30
    MBIST_EXIT = 0x31
    MBIST_RACE = 0x33
    READY_RACE = 0x35
    MBIST_RESET = 0x37
    MEASURE_START = 0x40
    MEASURE_STOP = 0x41
    WAIT_IN_LOW = 0x42
    STALL_START = 0x43
    STALL_STOP = 0x44
    END = 0xFF


# a record this many idle cycles after the one before meets an idle block
ISOLATED_GAP = 30

# flags of a record, in the argument field above the gap (bits 11:0)
SEND_TIMED = 0x1000
SEND_FIGURE = 0x2000
SEND_CUT = 0x4000
SEND_HELD = 0x8000

# flags of an MBIST entry, in the argument field
MBIST_EXPECT_FAIL = 0x0001
MBIST_IN_TRAFFIC = 0x0002
MBIST_PROMPT_EXIT = 0x0004
MBIST_END_BY_RESET = 0x0008
MBIST_ANY_PHASE = 0x0010
MBIST_FIRST_FAIL = 0x0020
MBIST_AFTER_DONE = 0x0040
MBIST_DROP_IN_RESET = 0x0080
READY_BY_MBIST = 0x0100

# flags of a reset, in data bits 39:32: presetn withdraws a clear that the core
# has already taken, which runs to its end without an acknowledge and loads the
# shadow seeds as the reset leaves them
RESET_CLEAR_TAKEN = 0x01

# STATUS bits 4:3 after an MBIST run
OUTCOME_PASS = 0x08
OUTCOME_FAIL = 0x18

# flags of an APB transfer, in data bits 39:32
APB_WAIT_OK = 0x01
APB_CORE_BUSY = 0x02
APB_RACE = 0x04
APB_CUT = 0x08
APB_LATENCY_FIGURE = 0x10
APB_SAME_LATENCY = 0x20
APB_MERGED = 0x40
APB_PENDING = 0x80

# expected line: bits 71:64 tag, 63:0 drain word or apb mask and value
TAG_ENTRY = 0x00
TAG_END = 0x01
TAG_PREFIX = 0x02
TAG_APB = 0x10
TAG_APB_ERROR = 0x11
TAG_APB_RACE = 0x12
TAG_APB_LATENCY = 0x13
TAG_APB_OCCUPANCY = 0x14
TAG_APB_SAME_LATENCY = 0x15
TAG_APB_ANY_LATENCY = 0x16
TAG_APB_HELD_LATENCY = 0x17
TAG_LAST = 0xFF


def parity(value):
    return bin(value & MASK32).count("1") & 1


class Seeds:
    def __init__(self, sel=RESET_SEL, h0=RESET_H0, h1=RESET_H1):
        self.sel = list(sel)
        self.h0 = list(h0)
        self.h1 = list(h1)

    def copy(self):
        return Seeds(self.sel, self.h0, self.h1)

    def slice_of(self, address):
        return (parity(address & self.sel[1]) << 1) | parity(address & self.sel[0])

    def indices(self, address):
        p0 = [parity(address & row) for row in self.h0]
        p1 = [parity(address & row) for row in self.h1]
        h0 = 0
        h1 = 0
        for i in range(HASH_BITS):
            j = (i + 1) % HASH_BITS
            h0 |= (p0[i] ^ (p1[i] & p1[j])) << i
            h1 |= (p1[i] ^ (p0[i] & p0[j])) << i
        return h0, h1

    def read(self, offset):
        if offset in (SEED_SEL, SEED_SEL + 4):
            return self.sel[(offset - SEED_SEL) // 4]
        if SEED_H0 <= offset <= SEED_H0 + 32:
            return self.h0[(offset - SEED_H0) // 4]
        if SEED_H1 <= offset <= SEED_H1 + 32:
            return self.h1[(offset - SEED_H1) // 4]
        return None

    def write(self, offset, value):
        if offset in (SEED_SEL, SEED_SEL + 4):
            self.sel[(offset - SEED_SEL) // 4] = value
        elif SEED_H0 <= offset <= SEED_H0 + 32:
            self.h0[(offset - SEED_H0) // 4] = value
        elif SEED_H1 <= offset <= SEED_H1 + 32:
            self.h1[(offset - SEED_H1) // 4] = value
        else:
            return False
        return True


# The stash is folded back after every record, the earliest a slice can do
# it, so the stash level here is a lower bound of the hardware's.
class Slice:
    def __init__(self, seeds):
        self.seeds = seeds
        self.banks = [[None] * BANK_DEPTH, [None] * BANK_DEPTH]
        self.stash = []
        self.stash_peak = 0

    def slots(self, address):
        return self.seeds.indices(address)

    def insert(self, address):
        index = self.slots(address)
        for bank in (0, 1):
            if self.banks[bank][index[bank]] is None:
                self.banks[bank][index[bank]] = address
                return True
        if len(self.stash) >= STASH_DEPTH:
            return False
        # the record's own write into bank 0, then up to KICK_LIMIT moves, so
        # the last victim always leaves bank 0
        victim = address
        bank = 0
        for _ in range(KICK_LIMIT + 1):
            slot = self.slots(victim)[bank]
            victim, self.banks[bank][slot] = self.banks[bank][slot], victim
            if victim is None:
                break
            bank ^= 1
        if victim is not None:
            self.stash.append(victim)
        self.stash_peak = max(self.stash_peak, len(self.stash))
        self.fold_stash()
        return True

    def fold_stash(self):
        for address in list(self.stash):
            index = self.slots(address)
            for bank in (0, 1):
                if self.banks[bank][index[bank]] is None:
                    self.banks[bank][index[bank]] = address
                    self.stash.remove(address)
                    break


class Entry:
    def __init__(self, step, uncertain):
        self.mask = 1 << step
        self.count = 1
        self.new = True
        self.uncertain = uncertain

    def merge(self, step):
        self.mask |= 1 << step
        self.count = min(self.count + 1, 255)

    def word(self, address):
        return ((1 << 63) | (int(self.new) << 56) | (self.count << 48)
                | (self.mask << 32) | address)


class FailMerger:
    def __init__(self):
        self.shadow = Seeds()
        self.expected = []
        self.spread_peak = 0
        self.outcome = 0
        self.apb_restarted = False
        self.core_reset()

    # state changes
    def core_reset(self):
        if hasattr(self, "slices"):
            self.spread_peak = self.stash_peak()
        self.active = self.shadow.copy()
        self.entries = {}
        self.order = []
        self.slices = [Slice(self.active) for _ in range(4)]
        self.records = 0
        self.drops = 0
        self.windows = 0
        self.overflow = False
        self.folded_since_clear = False
        self.isolated_since_clear = False
        self.held_since_clear = False
        self.idle = True
        self.pending_cut = []
        self.cut_open = False

    def clear(self, cut):
        uncertain = self.pending_cut if cut else []
        self.core_reset()
        self.cut_open = bool(uncertain)
        for address, step in uncertain:
            self.fold(address, step, uncertain=True)

    def apb_reset(self):
        self.shadow = Seeds()
        self.apb_restarted = True

    def mbist_run(self, argument):
        self.core_reset()
        if argument & (MBIST_END_BY_RESET | MBIST_DROP_IN_RESET):
            self.outcome = 0
        else:
            self.outcome = OUTCOME_FAIL if argument & MBIST_EXPECT_FAIL else OUTCOME_PASS

    # highest stash level under seeds that spread addresses, over the whole run
    def stash_peak(self):
        peak = self.spread_peak
        if all(self.active.h0) and all(self.active.h1):
            peak = max([peak] + [item.stash_peak for item in self.slices])
        return peak

    # records
    def fold(self, address, step, uncertain=False, isolated=False, held=False):
        if not uncertain:
            self.records = min(self.records + 1, MASK32)
        self.folded_since_clear = True
        self.held_since_clear |= held
        self.isolated_since_clear |= not held and (isolated or self.idle)
        self.idle = False
        entry = self.entries.get(address)
        if entry is not None:
            if uncertain != entry.uncertain:
                raise ValueError("address 0x%08x folded before and after a cut" % address)
            entry.merge(step)
            return
        if not self.slices[self.active.slice_of(address)].insert(address):
            self.drops = min(self.drops + 1, MASK32)
            self.overflow = True
            return
        self.entries[address] = Entry(step, uncertain)
        self.order.append(address)

    def marker(self):
        for address in sorted(self.entries):
            entry = self.entries[address]
            if not entry.uncertain:
                self.expected.append((TAG_ENTRY, entry.word(address)))

        # records caught by a clear go out in the order they were sent, since
        # the bench checks that the ones kept are the last ones
        for address, entry in self.entries.items():
            if entry.uncertain:
                self.expected.append((TAG_PREFIX, entry.word(address)))
        count = len(self.entries)
        end_word = (1 << 62) | ((self.windows & 0xFFFF) << 32) | count
        self.expected.append((TAG_END, end_word))
        self.windows = min(self.windows + 1, MASK32)
        self.idle = False
        for entry in self.entries.values():
            entry.new = False

    # registers
    def apb_write(self, offset, value):
        offset &= 0xFFC
        if offset == CTRL:
            if value & 1:
                return "clear"
            return "ok"
        if self.shadow.write(offset, value):
            return "ok"
        return "error"

    def apb_read(self, offset, flags, first_after_apb_reset=False):
        offset &= 0xFFC
        busy = bool(flags & APB_CORE_BUSY)
        pending = int(bool(flags & APB_PENDING))
        if offset == CTRL:
            return (TAG_APB, MASK32, pending)
        if offset == STATUS:
            value = pending | (int(busy) << 1) | (int(self.overflow and not busy) << 2)

            # the first transfer after presetn still sees the outcome cleared
            if not first_after_apb_reset:
                value |= self.outcome
            return (TAG_APB, MASK32, value)
        value = self.shadow.read(offset)
        if value is not None:
            return (TAG_APB, MASK32, value)
        if offset not in CORE_REGISTERS:
            return (TAG_APB_ERROR, 0, 0)
        if busy:
            return (TAG_APB_ERROR, MASK32, 0)
        if offset == LATENCY:
            if flags & APB_SAME_LATENCY:
                return (TAG_APB_SAME_LATENCY, MASK32, 0)
            if self.isolated_since_clear:
                return (TAG_APB_LATENCY, MASK32, 0)
            if self.held_since_clear:
                return (TAG_APB_HELD_LATENCY, MASK32, 0)
            if self.folded_since_clear:
                return (TAG_APB_ANY_LATENCY, MASK32, 0)
            return (TAG_APB, MASK32, 0)
        if offset == OCCUPANCY and self.cut_open:
            certain = sum(1 for entry in self.entries.values() if not entry.uncertain)
            return (TAG_APB_OCCUPANCY, MASK32, certain)
        if offset == RECORDS and self.cut_open:
            return (TAG_APB, 0, 0)
        value = {
            DROPS: self.drops,
            RECORDS: self.records,
            WINDOWS: self.windows,
            OCCUPANCY: len(self.entries),
        }[offset]
        tag = TAG_APB_RACE if flags & APB_RACE else TAG_APB
        return (tag, MASK32, value)

    # script
    def run(self, script):
        for opcode, argument, data in script:
            flags = data >> 32

            # only a transfer queued at once meets the edges just after presetn
            if opcode not in (Op.SEND, Op.WAIT_APB, Op.APB_READ, Op.APB_WRITE, Op.APB_POLL):
                self.apb_restarted = False
            if opcode == Op.SEND:
                if data & (1 << 36):
                    self.marker()
                elif argument & SEND_CUT:
                    # taken after a marker and caught by the clear that follows
                    self.pending_cut.append((data & MASK32, (data >> 32) & 0xF))
                else:
                    isolated = (argument & 0xFFF) >= ISOLATED_GAP
                    held = bool(argument & SEND_HELD)
                    self.fold(data & MASK32, (data >> 32) & 0xF, isolated=isolated, held=held)
            elif opcode == Op.CORE_RESET:
                self.core_reset()
                self.outcome = 0
            elif opcode in (Op.MBIST_ENTER, Op.MBIST_RACE, Op.MBIST_RESET):
                self.mbist_run(argument)
            elif opcode == Op.READY_RACE:
                self.core_reset()
                self.outcome = 0
            elif opcode == Op.APB_RESET:
                self.apb_reset()
                if flags & RESET_CLEAR_TAKEN:
                    self.clear(cut=False)
            elif opcode == Op.BOTH_RESET:
                self.apb_reset()
                self.core_reset()
                self.outcome = 0
            elif opcode == Op.APB_WRITE:
                self.apb_restarted = False
                result = self.apb_write(argument & 0xFFF, data & MASK32)
                tag = TAG_APB_ERROR if result == "error" else TAG_APB
                self.expected.append((tag, 0))
                if result == "clear" and not flags & (APB_CORE_BUSY | APB_MERGED):
                    self.clear(cut=bool(flags & APB_CUT))
            elif opcode == Op.APB_POLL:
                self.apb_restarted = False
            elif opcode == Op.APB_READ:
                tag, mask, value = self.apb_read(argument & 0xFFF, flags, self.apb_restarted)
                self.apb_restarted = False
                self.expected.append((tag, (mask << 32) | value))
        return self.expected


def parse_script(lines):
    script = []
    for line in lines:
        text = line.split("//")[0].strip()
        if not text:
            continue
        word = int(text, 16)
        script.append(((word >> 56) & 0xFF, (word >> 40) & 0xFFFF, word & ((1 << 40) - 1)))
    return script


def format_expected(expected, source):
    lines = ["// generated by model/fail_map.py from %s" % source]
    lines += ["%02x%016x" % (tag, word) for tag, word in expected]
    lines.append("%02x%016x" % (TAG_LAST, 0))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="expected words of a fail_merger testbench script")
    parser.add_argument("script", help="testbench script (hex)")
    parser.add_argument("-o", "--output", help="expected words (hex), default stdout")
    args = parser.parse_args()
    with open(args.script) as handle:
        script = parse_script(handle)
    text = format_expected(FailMerger().run(script), args.script)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
