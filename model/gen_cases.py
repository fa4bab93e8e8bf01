#!/usr/bin/env python3
# =====================================================================
# gen_cases.py: stimulus and expected primitives for vtx_tb
# =====================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from vtx_model import (VERTICES, LANES, PATCHES, REG_RESIDUAL_BASE, REG_CHIP_INDEX,
                       VtxModel, hit_word, end_word, table_word, reg_word)

ROOT      = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
COMMAND   = "python3 model/gen_cases.py"

# ---------------------------------------------------------------------
# Bench operations (same codes as in vtx_tb.sv)
# ---------------------------------------------------------------------

OP_WORD       = 0x01
OP_IDLE       = 0x02
OP_RESET      = 0x03
OP_MODE       = 0x04
OP_SIGNAL     = 0x05
OP_WAIT       = 0x06
OP_DRAIN      = 0x07
OP_LIMIT      = 0x08
OP_MARK       = 0x09
OP_LOW_SPAN   = 0x0A
OP_FAULT      = 0x0B
OP_READY_EDGE = 0x0C
OP_HOLD_WORD  = 0x0D
OP_END        = 0x0F

OP_TRST       = 0x41
OP_TLR        = 0x42
OP_IR         = 0x43
OP_DR         = 0x44
OP_POLL       = 0x45
OP_TIDLE      = 0x46
OP_TSIGNAL    = 0x47
OP_TWAIT      = 0x48
OP_DR_PREP    = 0x49
OP_DR_UPDATE  = 0x4A
OP_IR_PAUSE   = 0x4B
OP_DR_PAUSE   = 0x4C
OP_TAP_WALK   = 0x4D
OP_TAP_MOVES  = 0x4E
OP_TEND       = 0x4F
OP_DR_LENGTH  = 0x50

IR_IDCODE       = 0b0001
IR_MBIST_CTRL   = 0b0100
IR_MBIST_STATUS = 0b0101
IR_BYPASS       = 0b1111

IDCODE       = 0x15654001
STATUS_BITS  = 22
STATUS_DONE  = 0x1
STATUS_RUN   = 0x2
STATUS_ALL   = (1 << STATUS_BITS) - 1
FAIL_ALL     = STATUS_ALL & ~0x3

TCK_CYCLES   = 12
MBIST_CYCLES = 10600
NO_FAULT     = 0xF

# Hit time of the bypass windows: bins up to 125 keep travel times in range
BYPASS_TIME  = 250

# March C- on the time table, one operation a cycle, then the exit clear
# of 256 words (Penkridge-VTX specification, section 4.3). Entry and exit
# steps add a few cycles; an element run twice would add 512 or more.
MARCH_CYCLES = 10 * 512 + 256
MARCH_SLACK  = 256

# The request crosses two clk flops and in_ready is a register, so the
# core answers on the third clk edge after the request moves. Half a tck
# period is six edges.
SYNC_EDGES   = 4

# An MBIST exit or a reset clears the banks in at most 300 cycles, and
# the core sees a withdrawn request a few edges late
CLEAR_EDGES  = 310

# Fault kinds of the bench's SRAM models (vtx_tb_pkg)
FAULT_KINDS  = {"flip": 0, "stuck0": 1, "stuck1": 2, "rise_clears_below": 3, "fall_sets_above": 4,
                "read_after_read": 5}


# ---------------------------------------------------------------------
# Case builder
# ---------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name     = name
        self.seed     = seed
        self.rng      = random.Random(seed)
        self.model    = VtxModel()
        self.ops      = []
        self.events   = 0
        self.cycles   = 2000
        self.notes    = []

    def op(self, code, arg=0, data=0, expect=0, mask=0):
        self.ops.append((code, arg & 0xFFFFFF, data & 0xFFFFFFFF, expect & 0xFFFFFFFF, mask & 0xFFFFFFFF))
        if code & 0x40:
            self.cycles += 400

    def event(self):
        self.events += 1
        if self.events > 255:
            raise RuntimeError("too many events")
        return self.events

    # Stream side
    def word(self, value):
        self.op(OP_WORD, data=value)
        self.model.accept(value)
        self.cycles += 3

    def words(self, values):
        for value in values:
            self.word(value)

    def idle(self, cycles):
        self.op(OP_IDLE, arg=cycles)
        self.cycles += cycles

    def mode(self, stall=0, decoy=0, measure=False):
        self.op(OP_MODE, data=(stall & 0xFF) | ((decoy & 0xFF) << 8) | (int(measure) << 16))

    def reset(self, cycles=6, assert_ps=None, release_ps=None, mbist_follows=False):
        assert_ps = self.rng.randint(300, 3500) if assert_ps is None else assert_ps
        release_ps = self.rng.randint(300, 3500) if release_ps is None else release_ps
        self.op(OP_RESET, arg=cycles | (int(mbist_follows) << 16),
                data=(assert_ps & 0xFFFF) | ((release_ps & 0xFFFF) << 16))
        self.model.core_reset()
        self.cycles += cycles + 320

    # in_ready must move within "most" clk edges of a marked tck edge
    def ready_edge(self, mark, rise, most, give_up):
        self.op(OP_READY_EDGE, arg=mark | (int(rise) << 8), data=(most & 0xFFFF) | ((give_up & 0xFFFF) << 16))
        self.cycles += give_up

    # A word held on the port until taken, between least and most cycles
    # after a marked tck edge. in_clear puts that edge inside the clear
    # after rst_n, or after the marked edge "start".
    def hold_word(self, value, mark, least, most, in_clear=False, start=0):
        self.op(OP_HOLD_WORD, arg=mark | (int(in_clear) << 8) | (start << 9), data=value, expect=least, mask=most)
        self.model.accept(value)
        self.cycles += most

    def signal(self, event):
        self.op(OP_SIGNAL, arg=event)

    def wait(self, event):
        self.op(OP_WAIT, arg=event)

    def drain(self, limit=4000):
        self.op(OP_DRAIN, arg=limit, data=2 * len(self.model.primitives))
        self.cycles += 300

    def mark(self, which):
        self.op(OP_MARK, arg=which)

    def low_span(self, least, most):
        self.op(OP_LOW_SPAN, arg=least, data=most)

    # One fault in the bench's SRAM models; bank None for every bank
    def fault(self, target, partition, address, bit, kind="flip", ports="AB", bank=None):
        code = {"table": 0, "banks": 1}[target]
        data = ((partition & 0xF) | ((address & 0x1FF) << 4) | ((bit & 0x3F) << 13)
                | (FAULT_KINDS[kind] << 19)
                | ({"AB": 0, "A": 1, "B": 2}[ports] << 22)
                | ((0xF if bank is None else bank & 0xF) << 24))
        self.op(OP_FAULT, arg=code, data=data)

    def clear_faults(self):
        self.op(OP_FAULT, arg=2)

    # TAP side
    def trst(self, low_ns=230, delay_ps=None):
        delay_ps = self.rng.randint(1000, 40000) if delay_ps is None else delay_ps
        self.op(OP_TRST, arg=low_ns, data=delay_ps)

    def tlr(self):
        self.op(OP_TLR)

    def ir(self, code):
        self.op(OP_IR, arg=code)

    def dr(self, length, value=0, expect=0, mask=0, in_clear=False):
        self.op(OP_DR, arg=length | (int(in_clear) << 8), data=value, expect=expect, mask=mask)

    def idcode(self):
        self.dr(32, self.rng.getrandbits(32), IDCODE, 0xFFFFFFFF)

    def poll(self, stop_mask, stop_value, expect=0, mask=0, polls=200):
        self.op(OP_POLL, arg=(polls & 0xFFFF) | ((stop_mask & 0xFF) << 16), data=stop_value,
                expect=expect, mask=mask)

    def tidle(self, cycles):
        self.op(OP_TIDLE, arg=cycles)

    def tsignal(self, event):
        self.op(OP_TSIGNAL, arg=event)

    def twait(self, event):
        self.op(OP_TWAIT, arg=event)

    def ir_paused(self, code):
        self.op(OP_IR_PAUSE, arg=code)

    def dr_paused(self, length, value=0, expect=0, mask=0):
        self.op(OP_DR_PAUSE, arg=length, data=value, expect=expect, mask=mask)

    def tap_walk(self):
        self.op(OP_TAP_WALK)

    # tms steps as a string; the falling edge of the last one can be
    # marked, and tck held low there until the stream posts "release"
    def moves(self, modes, mark=0, release=0):
        bits = sum(int(mode) << index for index, mode in enumerate(modes))
        self.op(OP_TAP_MOVES, arg=len(modes) | (mark << 5) | (release << 13), data=bits)

    def dr_length(self, shifts, want):
        self.op(OP_DR_LENGTH, arg=shifts, data=want)

    def dr_prep(self, length, value=0, expect=0, mask=0):
        self.op(OP_DR_PREP, arg=length, data=value, expect=expect, mask=mask)

    def dr_update(self, event=0):
        self.op(OP_DR_UPDATE, arg=event)

    # Model view
    def travel(self, vertex, patch):
        value = self.model.table[vertex][patch]
        if value is None:
            raise RuntimeError(f"{self.name}: entry {vertex}/{patch} is not known")
        return value

    def base(self):
        return self.model.base

    def filler(self, bits):
        return self.rng.getrandbits(bits)

    # Tables and hits
    def load(self, patches, value, shuffle=True):
        writes = []
        for patch in patches:
            for vertex in range(VERTICES):
                writes.append(table_word(vertex // LANES, vertex % LANES, patch,
                                         value(vertex, patch), self.filler(8)))
        if shuffle:
            self.rng.shuffle(writes)
        self.words(writes)

    def set_base(self, base):
        self.word(reg_word(REG_RESIDUAL_BASE, (base & 0xFFF) | (self.filler(4) << 12), self.filler(8)))

    def set_chip(self, chip):
        self.word(reg_word(REG_CHIP_INDEX, (chip & 0xF) | (self.filler(12) << 4), self.filler(8)))

    def aligned_time(self, vertex, patch, residual):
        return self.travel(vertex, patch) + self.base() + residual

    def hit(self, tag, time, patch):
        if not 0 <= time <= 2047:
            raise RuntimeError(f"{self.name}: hit time {time} out of range")
        self.word(hit_word(tag, time, patch))

    def end(self, tag):
        self.word(end_word(tag, self.filler(20)))

    # MBIST through the TAP, with the stream held at a barrier
    def mbist_start(self):
        self.ir(IR_MBIST_CTRL)
        self.dr(1, 0, 0, 1)
        self.dr(1, 1, 0, 1)

    def mbist_wait_done(self, fails=0):
        self.cycles += MBIST_CYCLES
        self.ir(IR_MBIST_STATUS)
        self.poll(STATUS_DONE, STATUS_DONE, STATUS_DONE | (fails << 2), STATUS_DONE | FAIL_ALL, polls=400)

    def mbist_idle_status(self, expect_done, fails=0):
        self.ir(IR_MBIST_STATUS)
        self.poll(STATUS_RUN, 0, (STATUS_DONE if expect_done else 0) | (fails << 2), STATUS_ALL, polls=60)

    # Files
    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        limit = 2 * self.cycles + 20000
        lines = [f"{OP_LIMIT:02x}{0:06x}{limit:08x}{0:08x}{0:08x}"]
        for code, arg, data, expect, mask in self.ops:
            lines.append(f"{code:02x}{arg:06x}{data:08x}{expect:08x}{mask:08x}")
        lines.append(f"{OP_END:02x}{0:06x}{0:08x}{0:08x}{0:08x}")
        lines.append(f"{OP_TEND:02x}{0:06x}{0:08x}{0:08x}{0:08x}")
        header = [f"// Generated by {COMMAND} (case {self.name}, seed {self.seed}); do not edit."]
        (directory / f"{self.name}.stim.hex").write_text("\n".join(header + lines) + "\n")
        words = [len(self.model.primitives) * 2]
        for word0, word1 in self.model.primitives:
            words += [word0, word1]
        text = "\n".join(f"{word:08x}" for word in words)
        (directory / f"{self.name}.expect.hex").write_text("\n".join(header) + "\n" + text + "\n")
        return len(lines), len(self.model.primitives), limit


# ---------------------------------------------------------------------
# Common pieces
# ---------------------------------------------------------------------

def random_travel(case):
    return lambda vertex, patch: case.rng.randrange(256)


def focus_travel(on, off=255):
    return lambda vertex, patch: on.get(vertex, off)


def peak_window(case, tag, vertex, patches, residual, hits, spread=2, noise=0.0):
    for index in range(hits):
        patch = case.rng.choice(patches)
        if case.rng.random() < noise:
            time = case.rng.randrange(2048)
        else:
            time = case.aligned_time(vertex, patch, residual) + case.rng.randint(-spread, spread)
            time = min(2047, max(0, time))
        case.hit(tag, time, patch)
    case.end(tag)


def check_window(case, tag, vertex, patches, residual=40):
    for patch in patches:
        case.hit(tag, case.aligned_time(vertex, patch, residual), patch)
    case.end(tag)


# ---------------------------------------------------------------------
# Workload: back-to-back 500-hit windows, every bank updating
# ---------------------------------------------------------------------

def case_workload():
    case = Case("workload", 11)
    case.mode(stall=0, decoy=0)
    case.set_chip(5)
    case.set_base(0)
    patches = case.rng.sample(range(PATCHES), 16)
    case.load(patches, random_travel(case))

    # Hit times in [255, 1023] put every residual in range
    case.mark(0)
    case.mode(stall=0, decoy=0, measure=True)
    tag = 0x155
    for vertex in (3, 12, 21, 30):
        start = 400 + case.rng.randrange(100)
        for index in range(500):
            patch = case.rng.choice(patches)
            if case.rng.random() < 0.3:
                time = case.rng.randint(255, 1023)
            else:
                time = start + case.travel(vertex, patch) + case.rng.randint(-4, 4)
                time = min(1023, max(255, time))
            case.hit(tag, time, patch)
        case.end(tag)
        tag = (tag + 0x3D) & 0x3FF
    case.drain()
    case.mode(stall=0, decoy=0)
    case.mark(1)
    return case


# ---------------------------------------------------------------------
# Random traffic
# ---------------------------------------------------------------------

def case_random(seed):
    case = Case(f"random_{seed}", 100 + seed)
    rng = case.rng
    if seed == 1:
        windows, hit_range, stall, decoy = 30, (1, 150), 15, 50
        patch_count, chip, base_range, travels = 24, rng.randrange(16), (-64, 200), None
        spread, noise, empty = 3, 0.25, 0.08
    else:
        windows, hit_range, stall, decoy = 14, (100, 400), 0, 30
        patch_count, chip, base_range, travels = 20, 15, (-120, -20), (40, 41, 42, 50, 51)
        spread, noise, empty = 1, 0.1, 0.05
    case.mode(stall=stall, decoy=decoy)
    case.set_chip(chip)
    case.set_base(rng.randint(*base_range))
    patches = rng.sample(range(PATCHES), patch_count)
    if travels:
        case.load(patches, lambda vertex, patch: rng.choice(travels))
    else:
        case.load(patches, random_travel(case))

    tag = rng.randrange(1024)
    for window in range(windows):
        tag = (tag + rng.randint(1, 60)) & 0x3FF
        hits = 0 if rng.random() < empty else rng.randint(*hit_range)
        vertex = rng.randrange(VERTICES)
        residual = rng.randrange(10, 1000)
        for index in range(hits):
            roll = rng.random()
            if index and roll < 0.08:
                case.hit((tag + rng.randint(1, 1023)) & 0x3FF, rng.randrange(2048), rng.randrange(PATCHES))
            elif index and roll < 0.11:
                target = rng.randrange(VERTICES)
                case.word(table_word(target // LANES, target % LANES, rng.choice(patches),
                                     rng.choice(travels) if travels else rng.randrange(256), case.filler(8)))
            elif index and roll < 0.125:
                pick = rng.random()
                if pick < 0.4:
                    case.set_base(case.base() + rng.randint(-6, 6))
                elif pick < 0.7:
                    case.set_chip(rng.randrange(16))
                else:
                    case.word(reg_word(rng.randrange(2, 64), case.filler(16), case.filler(8)))
            else:
                patch = rng.choice(patches)
                if rng.random() < noise:
                    time = rng.randrange(2048)
                else:
                    time = case.aligned_time(vertex, patch, residual) + rng.randint(-spread, spread)
                    time = min(2047, max(0, time))
                case.hit(tag, time, patch)
        end_tag = tag if rng.random() > 0.15 else rng.randrange(1024)
        case.end(end_tag)
        if rng.random() < 0.2:
            case.idle(rng.randint(1, 40))
    case.drain()
    return case


# ---------------------------------------------------------------------
# Datapath corners: bank bypass, ties, saturation, residual range
# ---------------------------------------------------------------------

def case_bins():
    case = Case("bins", 21)
    rng = case.rng
    case.mode(stall=0, decoy=40)
    case.set_chip(2)
    case.set_base(0)
    free = iter(rng.sample(range(PATCHES), PATCHES))
    tag = 0x200

    def next_tag():
        nonlocal tag
        tag = (tag + 7) & 0x3FF
        return tag

    # Back-to-back hits on one bin of one vertex
    singles = list(range(8)) + [9, 18, 27]
    single_patch = {}
    for vertex in singles:
        patch = next(free)
        single_patch[vertex] = patch
        case.load([patch], focus_travel({vertex: 10}))
    for vertex in singles:
        patch = single_patch[vertex]
        for index in range(40):
            case.hit(next_tag() if index == 0 else tag, 100, patch)
        case.end(tag)

    # Both vertices of a bank, interleaved, in one word and across words
    banks = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 2), (2, 1), (3, 3), (3, 0)]
    for partition, bank in banks:
        even = partition * LANES + 2 * bank
        odd = even + 1
        common = next(free)
        case.load([common], focus_travel({even: 210, odd: 30}))
        extra = {}
        for vertex in (even, odd):
            extra[vertex] = next(free)
            case.load([extra[vertex]], focus_travel({vertex: 210 if vertex == even else 30}))
        for favoured in (odd, even):
            window_tag = next_tag()
            for index in range(30):
                case.hit(window_tag, 230 + 2 * (index % 2), common)
            case.hit(window_tag, 230, extra[favoured])
            case.end(window_tag)

    # Equal peaks in both halves and across partitions
    ties = [(1, 2), (3, 8), (6, 7), (7, 8), (25, 30), (22, 25), (0, 31), (13, 20)]
    for first, second in ties:
        patch = next(free)
        case.load([patch], focus_travel({first: 20, second: 60}))
        window_tag = next_tag()
        for index in range(12):
            case.hit(window_tag, 200 + (index % 3), patch)
        case.end(window_tag)

    # One vertex with two equal peaks, and a later vertex at an earlier bin
    patch_a, patch_b = next(free), next(free)
    case.load([patch_a], focus_travel({5: 0}))
    case.load([patch_b], focus_travel({5: 150, 9: 200}))
    window_tag = next_tag()
    for index in range(10):
        case.hit(window_tag, 240, patch_a)
        case.hit(window_tag, 220, patch_b)
    case.end(window_tag)

    # Saturation of a bin, the 5-bin sum, hits taken and drops
    patch = next(free)
    case.load([patch], focus_travel({14: 5}))
    window_tag = next_tag()
    for index in range(300):
        case.hit(window_tag, 100, patch)
    case.end(window_tag)

    window_tag = next_tag()
    wrong = (window_tag + 1) & 0x3FF
    order = [("hit", 100 + 2 * (index % 5)) for index in range(2100)] + [("drop", 0)] * 520
    rng.shuffle(order)
    order.insert(0, ("hit", 100))
    for kind, time in order:
        if kind == "hit":
            case.hit(window_tag, time, patch)
        else:
            case.hit(wrong, rng.randrange(2048), rng.randrange(PATCHES))
    case.end(wrong)

    # Residual range edges
    edge = next(free)
    case.load([edge], lambda vertex, patch: 0 if vertex == 0 else 100)
    window_tag = next_tag()
    for time in (1023, 1023, 1022):
        case.hit(window_tag, time, edge)
    case.end(window_tag)

    ladder = next(free)
    case.load([ladder], lambda vertex, patch: vertex)
    window_tag = next_tag()
    case.hit(window_tag, 1024, ladder)
    case.end(window_tag)

    low = next(free)
    case.load([low], lambda vertex, patch: 11 if vertex == 0 else 5)
    window_tag = next_tag()
    case.hit(window_tag, 10, low)
    case.end(window_tag)

    zero = next(free)
    case.load([zero], lambda vertex, patch: 0 if vertex == 0 else 4 + vertex)
    window_tag = next_tag()
    for time in (0, 1, 1):
        case.hit(window_tag, time, zero)
    case.end(window_tag)

    # Residual base extremes and wide negative residuals
    wide = next(free)
    case.load([wide], lambda vertex, patch: 53 if vertex == 0 else 200 + vertex)
    case.set_base(2047)
    window_tag = next_tag()
    case.hit(window_tag, 600, wide)
    case.end(window_tag)
    window_tag = next_tag()
    case.hit(window_tag, 2047, zero)
    case.end(window_tag)
    case.set_base(-2048)
    window_tag = next_tag()
    for index in range(5):
        case.hit(window_tag, rng.randrange(2048), rng.choice([wide, zero, ladder]))
    case.end(window_tag)

    # Ignored register bits and addresses
    case.word(reg_word(REG_RESIDUAL_BASE, 0xA064, 0x5A))
    for address in (0x02, 0x10, 0x20, 0x21, 0x3F, 0x30):
        case.word(reg_word(address, rng.getrandbits(16), case.filler(8)))
    window_tag = next_tag()
    for index in range(6):
        case.hit(window_tag, 400 + index, ladder)
    case.end(window_tag)

    # Chip index 15 with ties across partitions
    case.set_chip(15)
    case.set_base(0)
    for first, second in ((22, 25), (0, 31), (31, 30)):
        patch = next(free)
        case.load([patch], focus_travel({first: 20, second: 60}))
        window_tag = next_tag()
        for index in range(9):
            case.hit(window_tag, 200, patch)
        case.end(window_tag)
    patch = next(free)
    case.load([patch], focus_travel({31: 0}))
    window_tag = next_tag()
    for index in range(4):
        case.hit(window_tag, 50, patch)
    case.end(window_tag)

    # Bank bypass at full counts, each vertex the peak once. Every hit on
    # the two mixed patches updates all 32 vertices: the first vertex of a
    # bank in bytes 1 and 3 of one word, the second in bytes 0 and 2 of
    # its own. A bypass that takes the other vertex's word, or loses or
    # doubles an update, changes the peak's sum. Counts pass 128, so every
    # bit of both words is set at some point.
    case.set_chip(3)
    case.set_base(0)
    mixed_first, mixed_second, lone = next(free), next(free), next(free)

    def bypass_bins(vertex):
        word = 2 + (vertex * 7) % 29
        low = 1 if vertex % 2 == 0 else 0
        return 4 * word + low, 4 * word + low + 2

    case.load([mixed_first], lambda vertex, patch: BYPASS_TIME - 2 * bypass_bins(vertex)[0])
    case.load([mixed_second], lambda vertex, patch: BYPASS_TIME - 2 * bypass_bins(vertex)[1])
    case.load([lone], lambda vertex, patch: 255)
    for vertex in range(VERTICES):
        partition, lane = vertex // LANES, vertex % LANES
        case.word(table_word(partition, lane, lone, 0, case.filler(8)))
        window_tag = next_tag()
        for index in range(12):
            case.hit(window_tag, 2 * bypass_bins(vertex)[0], lone)
        for index in range(20):
            case.hit(window_tag, BYPASS_TIME, mixed_first)
        for index in range(130):
            case.hit(window_tag, BYPASS_TIME, mixed_second)
            case.hit(window_tag, BYPASS_TIME, mixed_first)
        case.end(window_tag)
        case.word(table_word(partition, lane, lone, 255, case.filler(8)))

    case.drain()
    return case


# ---------------------------------------------------------------------
# Stream order: window ends, queued hits, records, tags
# ---------------------------------------------------------------------

def case_order():
    case = Case("order", 31)
    rng = case.rng
    case.mode(stall=0, decoy=0)
    case.set_chip(6)
    case.set_base(30)
    patches = rng.sample(range(PATCHES), 12)
    case.load(patches, random_travel(case))

    # Valid held high across window ends, with words inside windows
    tag = 0x0A0
    for window in range(6):
        tag = (tag + 0x11) & 0x3FF
        vertex = rng.randrange(VERTICES)
        for index in range(rng.randint(8, 40)):
            if index and index % 9 == 0:
                target = rng.randrange(VERTICES)
                case.word(table_word(target // LANES, target % LANES, rng.choice(patches),
                                     rng.randrange(256), case.filler(8)))
            if index and index % 13 == 0:
                case.set_chip(rng.randrange(16))
            patch = rng.choice(patches)
            case.hit(tag, case.aligned_time(vertex, patch, 300) + rng.randint(-2, 2), patch)
        case.end(tag)

    # Base change behind a full queue
    vertex = 17
    tag = 0x2B7
    for index in range(110):
        patch = rng.choice(patches)
        case.hit(tag, case.aligned_time(vertex, patch, 500), patch)
    case.set_base(case.base() - 36)
    for index in range(60):
        patch = rng.choice(patches)
        case.hit(tag, case.aligned_time(vertex, patch, 500), patch)
    case.end(tag)

    # Table write behind a full queue, then hits that use it
    vertex = 9
    patch = patches[0]
    tag = 0x2B8
    for index in range(100):
        case.hit(tag, case.aligned_time(vertex, patch, 200), patch)
    old = case.travel(vertex, patch)
    case.word(table_word(vertex // LANES, vertex % LANES, patch, (old + 60) & 0xFF, case.filler(8)))
    for index in range(40):
        case.hit(tag, case.aligned_time(vertex, patch, 200), patch)
    case.end(tag)

    # Chip index written inside a window, then between windows
    tag = 0x2C0
    vertex = 4
    for index in range(20):
        patch = rng.choice(patches)
        case.hit(tag, case.aligned_time(vertex, patch, 100), patch)
    case.set_chip(11)
    case.end(tag)
    case.set_chip(12)
    tag = 0x2C1
    for index in range(20):
        patch = rng.choice(patches)
        case.hit(tag, case.aligned_time(vertex, patch, 100), patch)
    case.end(tag)

    # Late hit of the old tag opens a window, the next window's hits are dropped
    tag = 0x301
    vertex = 22
    for index in range(15):
        patch = rng.choice(patches)
        case.hit(tag, case.aligned_time(vertex, patch, 60), patch)
    case.end(tag)
    patch = rng.choice(patches)
    case.hit(tag, case.aligned_time(vertex, patch, 60), patch)
    for index in range(25):
        patch = rng.choice(patches)
        case.hit(0x302, case.aligned_time(vertex, patch, 60), patch)
    case.end(0x302)

    # Window ends with no hits
    case.end(0x303)
    case.end(0x304)
    case.set_chip(13)
    case.end(0x305)

    # Two writes of one register and of one table entry
    case.set_base(70)
    case.set_base(10)
    target = 26
    patch = patches[3]
    case.word(table_word(target // LANES, target % LANES, patch, 17, case.filler(8)))
    case.word(table_word(target // LANES, target % LANES, patch, 91, case.filler(8)))
    tag = 0x306
    for index in range(12):
        case.hit(tag, case.aligned_time(target, patch, 150), patch)
    case.end(tag)

    # Table write directly ahead of a hit on the same patch
    tag = 0x307
    for index in range(10):
        value = rng.randrange(256)
        case.word(table_word(target // LANES, target % LANES, patch, value, case.filler(8)))
        case.hit(tag, case.aligned_time(target, patch, 150), patch)
    case.end(tag)

    # Stalls and decoys over the same kind of traffic
    case.mode(stall=40, decoy=80)
    for window in range(4):
        tag = (tag + 1) & 0x3FF
        vertex = rng.randrange(VERTICES)
        for index in range(rng.randint(5, 30)):
            patch = rng.choice(patches)
            case.hit(tag, case.aligned_time(vertex, patch, 250) + rng.randint(-1, 1), patch)
        case.end(tag)
    case.drain()
    return case


# ---------------------------------------------------------------------
# Resets alone in mid-traffic
# ---------------------------------------------------------------------

def case_resets():
    case = Case("resets", 41)
    rng = case.rng
    case.mode(stall=0, decoy=30)
    case.set_chip(9)
    case.set_base(37)
    check = [0, 1, 255, 256, 511] + rng.sample(range(2, 255), 3)
    case.load(check, random_travel(case))
    spare = [patch for patch in range(257, 511) if patch not in check]

    # Ordinary window first
    peak_window(case, 0x011, 12, check, 300, 40)

    # rst_n with a full queue, first word offered right after
    for index in range(150):
        if index == 90:
            case.reset(cycles=5)
            break
        patch = rng.choice(check)
        case.hit(0x012, case.aligned_time(20, patch, 200), patch)
    peak_window(case, 0x013, 20, check, 200, 30)

    # rst_n with a window open and the queue empty, then a window end alone
    case.set_chip(3)
    for index in range(5):
        patch = rng.choice(check)
        case.hit(0x014, case.aligned_time(7, patch, 100), patch)
    case.idle(60)
    case.reset(cycles=3)
    case.end(0x015)

    # rst_n again while the banks are still being cleared
    for delay in (100, 240):
        for index in range(60):
            patch = rng.choice(check)
            case.hit(0x016, case.aligned_time(11, patch, 500), patch)
        case.reset(cycles=4)
        case.idle(delay)
        case.reset(cycles=2)
        case.set_base(37)
        peak_window(case, 0x017, 11, check, 500, 20)

    # rst_n during table writes: no other entry may change
    case.set_base(37)
    case.set_chip(9)
    for point in (15, 40, 70):
        writes = []
        for index in range(120):
            if index % 5 == 0:
                vertex, patch = rng.randrange(VERTICES), rng.choice(check)
                value = case.travel(vertex, patch)
            else:
                vertex, patch = rng.randrange(VERTICES), rng.choice(spare)
                value = rng.randrange(256)
            writes.append(table_word(vertex // LANES, vertex % LANES, patch, value, case.filler(8)))
        case.words(writes[:point])
        case.reset(cycles=2 + point % 5)
        case.words(writes[point:])
    case.set_base(37)
    case.set_chip(9)
    for vertex in range(VERTICES):
        check_window(case, 0x100 + vertex, vertex, check)

    # trst_n during a window, and a TAP access right after each reset
    during = case.event()
    case.mode(stall=30, decoy=30)
    for index in range(200):
        if index == 20:
            case.signal(during)
        patch = rng.choice(check)
        case.hit(0x040, case.aligned_time(28, patch, 700) + rng.randint(-2, 2), patch)
    case.end(0x040)
    case.twait(during)
    case.trst(low_ns=250)
    case.idcode()

    released = case.event()
    case.mode(stall=0, decoy=30)
    case.set_base(-15)
    for index in range(40):
        patch = rng.choice(check)
        case.hit(0x041, case.aligned_time(3, patch, 100), patch)
    case.reset(cycles=4)
    case.signal(released)
    case.set_base(37)
    peak_window(case, 0x042, 31, check, 900, 25)
    case.twait(released)
    case.idcode()
    case.ir(IR_BYPASS)
    case.dr(8, 0xB6, 0x6C, 0xFF)
    case.ir(IR_IDCODE)
    case.idcode()
    case.drain()
    return case


# ---------------------------------------------------------------------
# MBIST through the TAP
# ---------------------------------------------------------------------

def case_mbist():
    case = Case("mbist", 51)
    rng = case.rng
    case.mode(stall=10, decoy=50)
    case.set_chip(1)
    case.set_base(12)
    patches = rng.sample(range(PATCHES), 4)
    case.load(patches, random_travel(case))

    # TAP registers
    case.idcode()
    case.ir(IR_BYPASS)
    case.dr(1, 1, 0, 1)
    case.dr(8, 0xB6, 0x6C, 0xFF)
    case.ir(0b0000)
    case.dr(8, 0x3D, 0x7A, 0xFF)
    case.ir(0b1010)
    case.dr(1, 0, 0, 1)
    case.ir(IR_IDCODE)
    case.idcode()
    case.ir(IR_MBIST_STATUS)
    case.dr(STATUS_BITS, 0, 0, STATUS_ALL)
    case.tlr()
    case.idcode()
    case.ir(IR_BYPASS)
    case.ir_paused(IR_IDCODE)
    case.dr_paused(32, rng.getrandbits(32), IDCODE, 0xFFFFFFFF)
    case.ir_paused(IR_BYPASS)
    case.dr_paused(9, 0x1A5, 0x14A, 0x1FF)
    case.tap_walk()
    case.idcode()

    loaded = case.event()
    peak_window(case, 0x051, 10, patches, 300, 30)
    case.drain()
    case.signal(loaded)

    # Complete run, stream parked
    running, finished = case.event(), case.event()
    case.twait(loaded)
    case.mbist_start()
    case.ir(IR_MBIST_STATUS)
    case.poll(STATUS_RUN | STATUS_DONE, STATUS_RUN, STATUS_RUN, STATUS_RUN | STATUS_DONE, polls=40)
    case.tsignal(running)
    case.mbist_wait_done()
    case.mbist_idle_status(True)
    case.tsignal(finished)
    case.wait(running)
    case.low_span(MARCH_CYCLES, MARCH_CYCLES + MARCH_SLACK)
    case.wait(finished)
    case.model.mbist(True)

    # Tables read zero, then reload
    peak_window(case, 0x052, 10, patches, 300, 30)
    case.load(patches, random_travel(case))
    peak_window(case, 0x053, 27, patches, 600, 30)
    case.drain()

    # Second run: status after the new start must not show the old done
    again, second = case.event(), case.event()
    case.signal(again)
    case.twait(again)
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 0, 1, 1)
    case.ir(IR_MBIST_STATUS)
    case.tidle(30)
    case.dr(STATUS_BITS, 0, STATUS_DONE, STATUS_DONE | FAIL_ALL)
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 1, 0, 1)
    case.ir(IR_MBIST_STATUS)
    case.dr(STATUS_BITS, 0, 0, STATUS_DONE | FAIL_ALL)
    case.mbist_wait_done()
    case.mbist_idle_status(True)
    case.tsignal(second)
    case.wait(second)
    case.model.mbist(True)
    case.load(patches, random_travel(case))

    # Request raised and withdrawn while a window is open
    opened, withdrawn = case.event(), case.event()
    case.mode(stall=0, decoy=50)
    for index in range(8):
        patch = rng.choice(patches)
        case.hit(0x054, case.aligned_time(15, patch, 400), patch)
    case.signal(opened)
    case.wait(withdrawn)
    for index in range(8):
        patch = rng.choice(patches)
        case.hit(0x054, case.aligned_time(15, patch, 400), patch)
    case.end(0x054)
    peak_window(case, 0x055, 16, patches, 420, 30)
    case.twait(opened)
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 0, 1, 1)
    case.tidle(4)
    case.dr(1, 1, 0, 1)
    case.tidle(6)
    case.dr(1, 0, 1, 1)
    case.tidle(20)
    case.mbist_idle_status(False)
    case.tsignal(withdrawn)
    case.drain()
    return case


def case_mbist_entry():
    case = Case("mbist_entry", 61)
    rng = case.rng
    case.mode(stall=0, decoy=50)
    case.set_chip(4)
    case.set_base(-8)
    patches = rng.sample(range(PATCHES), 4)
    case.load(patches, random_travel(case))

    # Start at several points of a window and of its scan, then abort
    points = [("open", 0), ("open", 1), ("end", 0), ("end", 1), ("end", 8),
              ("end", 20), ("end", 21), ("end", 22), ("end", 23)]
    tag = 0x080
    for place, delay in points:
        tag += 1
        prepared, trigger, settled = case.event(), case.event(), case.event()
        vertex = rng.randrange(VERTICES)
        case.ir(IR_MBIST_CTRL)
        case.dr(1, 0)
        case.dr_prep(1, 1, 0, 1)
        case.tsignal(prepared)
        case.wait(prepared)
        for index in range(12):
            patch = rng.choice(patches)
            case.hit(tag, case.aligned_time(vertex, patch, 333), patch)
            if index == 0 and place == "open":
                case.signal(trigger)
        case.end(tag)
        if place == "end":
            case.signal(trigger)
        case.twait(trigger)
        case.tidle(delay)
        case.dr_update()
        case.ir(IR_MBIST_STATUS)
        case.poll(STATUS_RUN, STATUS_RUN, STATUS_RUN, STATUS_RUN, polls=40)
        complete = place == "end" and delay == 8
        if complete:
            case.mbist_wait_done()
            case.mbist_idle_status(True)
        else:
            case.ir(IR_MBIST_CTRL)
            case.dr(1, 0, 1, 1)
            case.mbist_idle_status(False)
        case.tsignal(settled)
        case.wait(settled)
        case.model.mbist(complete)
        if complete:
            peak_window(case, 0x0F0, 2, patches, 333, 20)
        case.load(patches, random_travel(case))
        peak_window(case, (tag + 0x40) & 0x3FF, rng.randrange(VERTICES), patches, 500, 20)

    # Request raised and withdrawn while the last window is still scanned
    prepared, trigger, settled = case.event(), case.event(), case.event()
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 0)
    case.dr_prep(1, 1, 0, 1)
    case.tsignal(prepared)
    case.wait(prepared)
    peak_window(case, 0x0D0, 19, patches, 600, 12)
    case.signal(trigger)
    case.twait(trigger)
    case.dr_update()
    case.dr_prep(1, 0, 1, 1)
    case.dr_update()
    case.mbist_idle_status(False)
    case.tsignal(settled)
    case.wait(settled)
    peak_window(case, 0x0D1, 20, patches, 610, 20)

    # Request while a window is open: the window completes, then MBIST runs
    issued, finished = case.event(), case.event()
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 0, 0, 1)
    opened = case.event()
    for index in range(10):
        patch = rng.choice(patches)
        case.hit(0x0E0, case.aligned_time(6, patch, 250), patch)
    case.signal(opened)
    case.wait(issued)
    case.idle(40)
    for index in range(10):
        patch = rng.choice(patches)
        case.hit(0x0E0, case.aligned_time(6, patch, 250), patch)
    case.end(0x0E0)
    case.twait(opened)
    case.dr(1, 1, 0, 1)
    case.tsignal(issued)
    case.mbist_wait_done()
    case.mbist_idle_status(True)
    case.tsignal(finished)
    case.wait(finished)
    case.model.mbist(True)
    peak_window(case, 0x0E1, 6, patches, 250, 20)

    # First hit offered as the request arrives. The tables already hold
    # zeros, so the window gives one result whichever comes first.
    for delay in (0, 1, 2, 3, 5):
        prepared, updated, finished = case.event(), case.event(), case.event()
        case.ir(IR_MBIST_CTRL)
        case.dr(1, 0, 1, 1)
        case.dr_prep(1, 1, 0, 1)
        case.tsignal(prepared)
        case.dr_update(updated)
        case.mbist_wait_done()
        case.mbist_idle_status(True)
        case.tsignal(finished)
        case.wait(prepared)
        case.wait(updated)
        if delay:
            case.idle(delay)
        for index in range(10):
            case.hit(0x0E8 + delay, 300 + index, rng.choice(patches))
        case.end(0x0E8 + delay)
        case.wait(finished)
        case.model.mbist(True)
    case.drain()
    return case


def case_mbist_abort():
    case = Case("mbist_abort", 71)
    rng = case.rng
    case.mode(stall=0, decoy=50)
    case.set_chip(7)
    case.set_base(25)
    patches = rng.sample(range(PATCHES), 4)
    case.load(patches, random_travel(case))
    peak_window(case, 0x101, 11, patches, 350, 25)
    case.drain()

    # trst_n during a run aborts it and leaves clean banks
    ready, aborted = case.event(), case.event()
    case.signal(ready)
    case.twait(ready)
    case.mbist_start()
    case.ir(IR_MBIST_STATUS)
    case.poll(STATUS_RUN, STATUS_RUN, STATUS_RUN, STATUS_RUN, polls=40)
    case.tidle(20)
    case.trst(low_ns=180)
    case.idcode()
    case.mbist_idle_status(False)
    case.tsignal(aborted)
    case.wait(aborted)
    case.model.mbist(False)
    case.load(patches, random_travel(case))
    peak_window(case, 0x102, 19, patches, 350, 25)
    case.drain()

    # rst_n in the bank clear that follows an aborted run
    ready, withdrawn = case.event(), case.event()
    case.signal(ready)
    case.twait(ready)
    case.mbist_start()
    case.ir(IR_MBIST_STATUS)
    case.poll(STATUS_RUN, STATUS_RUN, STATUS_RUN, STATUS_RUN, polls=40)
    case.ir(IR_MBIST_CTRL)
    case.dr_prep(1, 0, 1, 1)
    case.dr_update(withdrawn)
    case.wait(withdrawn)
    case.idle(60)
    case.reset(cycles=3)
    case.model.mbist(False)
    case.set_chip(7)
    case.set_base(25)
    case.load(patches, random_travel(case))
    peak_window(case, 0x10C, 17, patches, 350, 25)
    case.drain()
    case.mbist_idle_status(False)

    # rst_n during a run: no restart while the request stays high
    ready, running, released = case.event(), case.event(), case.event()
    case.signal(ready)
    case.twait(ready)
    case.mbist_start()
    case.ir(IR_MBIST_STATUS)
    case.poll(STATUS_RUN, STATUS_RUN, STATUS_RUN, STATUS_RUN, polls=40)
    case.tsignal(running)
    case.wait(running)
    case.idle(400)
    case.reset(cycles=4)
    case.signal(released)
    case.model.mbist(False)
    case.set_chip(7)
    case.set_base(25)
    case.load(patches, random_travel(case))
    peak_window(case, 0x103, 24, patches, 350, 25)
    case.twait(released)
    case.dr(STATUS_BITS, 0, 0, STATUS_ALL)
    for index in range(4):
        case.tidle(60)
        case.dr(STATUS_BITS, 0, 0, STATUS_ALL)
    case.drain()

    # Request low, then a start in the first TAP cycle after rst_n
    lowered, released, finished = case.event(), case.event(), case.event()
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 0, 1, 1)
    case.dr_prep(1, 1, 0, 1)
    case.tsignal(lowered)
    case.wait(lowered)
    case.idle(50)
    case.reset(cycles=3, mbist_follows=True)
    case.signal(released)
    case.twait(released)
    case.dr_update()
    case.mbist_wait_done()
    case.mbist_idle_status(True)
    case.tsignal(finished)
    case.wait(finished)
    case.model.mbist(True)
    peak_window(case, 0x104, 0, patches, 350, 25)
    case.set_chip(7)
    case.set_base(25)
    case.load(patches, random_travel(case))
    peak_window(case, 0x105, 30, patches, 350, 25)
    case.drain()

    # trst_n in traffic after a completed run must not start MBIST
    during, after = case.event(), case.event()
    case.mode(stall=30, decoy=50)
    for index in range(150):
        if index == 30:
            case.signal(during)
        patch = rng.choice(patches)
        case.hit(0x106, case.aligned_time(13, patch, 650) + rng.randint(-2, 2), patch)
    case.end(0x106)
    case.drain()
    case.signal(after)
    peak_window(case, 0x107, 14, patches, 650, 40)
    case.twait(during)
    case.trst(low_ns=330)
    case.idcode()
    case.ir(IR_MBIST_STATUS)
    case.dr(STATUS_BITS, 0, 0, STATUS_ALL)
    case.twait(after)
    for index in range(3):
        case.tidle(40)
        case.dr(STATUS_BITS, 0, 0, STATUS_ALL)
    case.drain()

    # rst_n while a request waits for the window end: the window is lost
    # and the request, still high, must not start MBIST afterwards
    opened, lowered = case.event(), case.event()
    case.mode(stall=0, decoy=50)
    for index in range(10):
        patch = rng.choice(patches)
        case.hit(0x108, case.aligned_time(5, patch, 450), patch)
    case.signal(opened)
    case.wait(lowered)
    case.reset(cycles=4)
    case.set_chip(7)
    case.set_base(25)
    peak_window(case, 0x109, 9, patches, 450, 20)
    case.drain()
    case.twait(opened)
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 0, 0, 1)
    case.dr(1, 1, 0, 1)
    case.tidle(8)
    case.tsignal(lowered)
    case.tidle(80)
    case.mbist_idle_status(False)
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 0, 1, 1)

    # trst_n while a request waits for the window end: nothing happens
    opened, dropped = case.event(), case.event()
    for index in range(10):
        patch = rng.choice(patches)
        case.hit(0x10A, case.aligned_time(5, patch, 450), patch)
    case.signal(opened)
    case.wait(dropped)
    for index in range(10):
        patch = rng.choice(patches)
        case.hit(0x10A, case.aligned_time(5, patch, 450), patch)
    case.end(0x10A)
    peak_window(case, 0x10B, 8, patches, 450, 20)
    case.drain()
    case.twait(opened)
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 0, 0, 1)
    case.dr(1, 1, 0, 1)
    case.tidle(8)
    case.trst(low_ns=120)
    case.idcode()
    case.mbist_idle_status(False)
    case.tsignal(dropped)
    return case


def case_mbist_fail():
    case = Case("mbist_fail", 81)
    rng = case.rng
    case.mode(stall=0, decoy=50)
    case.set_chip(10)
    case.set_base(5)
    patches = rng.sample(range(PATCHES), 4)
    case.load(patches, random_travel(case))
    peak_window(case, 0x201, 21, patches, 280, 20)
    case.drain()

    # Time table of partition 2 and the banks of partition 1 fail
    fails = (1 << 10) | (0xF << 6)
    armed, finished, cleared = case.event(), case.event(), case.event()
    case.fault("table", 2, 77, 5)
    case.fault("banks", 1, 77, 5)
    case.signal(armed)
    case.twait(armed)
    case.mbist_start()
    case.mbist_wait_done(fails)
    case.dr(STATUS_BITS, 0, STATUS_DONE | (fails << 2), STATUS_DONE | FAIL_ALL)
    case.tsignal(finished)
    case.wait(finished)
    case.model.mbist(True)
    case.idle(20)
    case.reset(cycles=5)
    case.signal(cleared)

    # The copies on tck outlive rst_n, and only trst_n clears them
    case.twait(cleared)
    for index in range(3):
        case.dr(STATUS_BITS, 0, STATUS_DONE | (fails << 2), STATUS_ALL)
        case.tidle(30)
    case.trst(low_ns=150)
    case.idcode()
    case.ir(IR_MBIST_STATUS)
    case.dr(STATUS_BITS, 0, 0, STATUS_ALL)

    # Faults seen by one read polarity, one port, or the first and last words
    runs = [
        ([("banks", 3, 200, 30, "flip", "B")], 0xF << 16),
        ([("table", 0, 511, 63, "stuck0", "AB"), ("banks", 2, 0, 0, "stuck1", "A")], 1 | (0xF << 11)),
        ([("table", 3, 0, 0, "stuck1", "AB"), ("banks", 0, 255, 31, "stuck0", "B")], (1 << 15) | (0xF << 1)),
    ]

    # Every time table and half the banks at once, one fault a macro, at
    # first, middle and last words, each bank through one port
    def fail_bit(partition, macro):
        return 1 << (5 * partition + macro)

    stuck_tables = {
        "stuck1": [(0, 0, 0), (1, 256, 40), (2, 511, 63), (3, 255, 17)],
        "stuck0": [(0, 511, 7), (1, 0, 63), (2, 256, 31), (3, 1, 48)],
    }
    for kind, parity in (("stuck1", 0), ("stuck0", 1)):
        faults, fails = [], 0
        for partition, address, bit in stuck_tables[kind]:
            faults.append(("table", partition, address, bit, kind, "AB", None))
            fails |= fail_bit(partition, 0)
        for index in range(parity, 16, 2):
            partition, bank, step = index // 4, index % 4, index // 2
            ports = "AB"[(step + parity) % 2]
            address = [0, 128, 255, 127][(step + 2 * parity) % 4]
            faults.append(("banks", partition, address, (7 * index + 3 * parity) % 32, kind, ports, bank))
            fails |= fail_bit(partition, 1 + bank)
        runs.append((faults, fails))

    # Coupling faults that only the right address order finds: a rise
    # clears the word below (found by the up elements), a fall sets the
    # word above (found by the down element 4 and the final r0 alone).
    # Over the two runs each bank has both kinds, one through each port.
    words = {"table": 512, "banks": 256}

    def aggressor(target, kind, place):
        top = words[target] - 1
        if kind == "fall_sets_above":
            return [0, top // 2, top - 1][place]
        return [1, top // 2 + 1, top][place]

    for turn in range(2):
        faults, fails = [], 0
        for partition in range(4):
            kind = ("rise_clears_below", "fall_sets_above")[(partition + turn) % 2]
            address = aggressor("table", kind, (partition + turn) % 3)
            faults.append(("table", partition, address, (13 * partition + 5 * turn) % 64, kind, "AB", None))
            fails |= fail_bit(partition, 0)
            for bank in range(4):
                kind = ("fall_sets_above", "rise_clears_below")[(bank + turn) % 2]
                ports = "AB"[(bank // 2 + turn) % 2]
                address = aggressor("banks", kind, (partition + bank) % 3)
                faults.append(("banks", partition, address, (11 * bank + 3 * partition + turn) % 32, kind,
                               ports, bank))
                fails |= fail_bit(partition, 1 + bank)
        runs.append((faults, fails))

    # Slow precharge on one port: only the final r0, read after read,
    # finds it, so each port's pass must end with that element
    faults, fails = [], 0
    for partition in range(4):
        faults.append(("table", partition, [1, 256, 511, 300][partition], (17 * partition + 9) % 64,
                       "read_after_read", "AB", None))
        fails |= fail_bit(partition, 0)
        for bank in range(4):
            ports = "AB"[(partition + bank) % 2]
            faults.append(("banks", partition, [1, 128, 255][(partition + 2 * bank) % 3],
                           (5 * bank + 7 * partition) % 32, "read_after_read", ports, bank))
            fails |= fail_bit(partition, 1 + bank)
    runs.append((faults, fails))
    runs.append(([], 0))

    for faults, fails in runs:
        placed, done = case.event(), case.event()
        case.clear_faults()
        for fault in faults:
            case.fault(*fault)
        case.signal(placed)
        case.twait(placed)
        case.ir(IR_MBIST_CTRL)
        case.dr(1, 0)
        case.dr(1, 1, 0, 1)
        case.mbist_wait_done(fails)
        case.mbist_idle_status(True, fails)
        case.tsignal(done)
        case.wait(done)
        case.model.mbist(True)

    case.set_chip(10)
    case.set_base(5)
    case.load(patches, random_travel(case))
    peak_window(case, 0x202, 29, patches, 280, 20)
    case.drain()
    return case


# ---------------------------------------------------------------------
# TAP updates on the falling edge of tck
# ---------------------------------------------------------------------

def case_tap_update():
    case = Case("tap_update", 91)
    rng = case.rng
    case.mode(stall=0, decoy=0)
    case.set_chip(12)
    case.set_base(18)
    patches = rng.sample(range(PATCHES), 4)
    case.load(patches, random_travel(case))
    peak_window(case, 0x301, 9, patches, 320, 20)
    case.drain()

    # Request from Update-DR with tck held low after its falling edge
    parked, updated, released, finished = case.event(), case.event(), case.event(), case.event()
    case.signal(parked)
    case.twait(parked)
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 0, 0, 1)
    case.dr_prep(1, 1, 0, 1)
    case.moves("110", mark=updated, release=released)
    case.mbist_wait_done()
    case.mbist_idle_status(True)
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 0, 1, 1)
    case.tsignal(finished)
    case.ready_edge(updated, False, SYNC_EDGES, 200)
    case.signal(released)
    case.low_span(MARCH_CYCLES, MARCH_CYCLES + MARCH_SLACK)
    case.wait(finished)
    case.model.mbist(True)

    # Request with tck running, then Test-Logic-Reset reached from
    # Shift-DR by five ones and tck held low after the next falling edge
    updated, running, reset, released, finished = (case.event(), case.event(), case.event(), case.event(),
                                                   case.event())
    case.dr_prep(1, 1, 0, 1)
    case.moves("110", mark=updated)
    case.ir(IR_MBIST_STATUS)
    case.poll(STATUS_RUN, STATUS_RUN, STATUS_RUN, STATUS_RUN, polls=40)
    case.tsignal(running)
    case.moves("100" + "11111" + "0", mark=reset, release=released)
    case.idcode()
    case.mbist_idle_status(False)
    case.tsignal(finished)
    case.ready_edge(updated, False, SYNC_EDGES, 200)
    case.wait(running)
    case.ready_edge(reset, True, CLEAR_EDGES, 1500)
    case.signal(released)
    case.wait(finished)
    case.model.mbist(False)

    # Traffic again, and the length of MBIST_STATUS
    case.load(patches, random_travel(case))
    peak_window(case, 0x302, 22, patches, 320, 20)
    case.drain()
    case.ir(IR_MBIST_STATUS)
    case.dr_length(64, STATUS_BITS)
    return case


# ---------------------------------------------------------------------
# MBIST requests that meet a bank clear
# ---------------------------------------------------------------------

def case_mbist_clear():
    case = Case("mbist_clear", 93)
    rng = case.rng
    case.mode(stall=0, decoy=30)
    case.set_chip(8)
    case.set_base(20)
    patches = rng.sample(range(PATCHES), 4)
    case.load(patches, random_travel(case))
    peak_window(case, 0x401, 14, patches, 310, 20)
    case.drain()

    # A plain reset sets the length of the clear that the TAP must hit
    case.reset(cycles=4)
    case.set_chip(8)

    # Request raised early and late in the clear after rst_n, with a
    # register word held at the port
    for delay, chip in ((0, 3), (3, 9)):
        prepared, released, updated, finished = case.event(), case.event(), case.event(), case.event()
        case.ir(IR_MBIST_CTRL)
        case.dr(1, 0)
        case.dr_prep(1, 1, 0, 1)
        case.tsignal(prepared)
        case.twait(released)
        case.tidle(delay)
        case.moves("110", mark=updated)
        case.ir(IR_MBIST_STATUS)
        case.dr(STATUS_BITS, 0, STATUS_RUN, STATUS_ALL, in_clear=True)
        case.mbist_wait_done()
        case.mbist_idle_status(True)
        case.tsignal(finished)
        case.wait(prepared)
        case.reset(cycles=4, mbist_follows=True)
        case.signal(released)
        case.hold_word(reg_word(REG_CHIP_INDEX, chip), updated, MARCH_CYCLES, MBIST_CYCLES, in_clear=True)
        case.wait(finished)
        case.model.mbist(True)
        case.end(0x402 + delay)
        case.drain()

    # Request withdrawn in the March, which sets the length of the exit
    # clear
    withdrawn, finished = case.event(), case.event()
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 0, 1, 1)
    case.dr(1, 1, 0, 1)
    case.ir(IR_MBIST_STATUS)
    case.poll(STATUS_RUN, STATUS_RUN, STATUS_RUN, STATUS_RUN, polls=40)
    case.ir(IR_MBIST_CTRL)
    case.dr_prep(1, 0, 1, 1)
    case.moves("110", mark=withdrawn)
    case.mbist_idle_status(False)
    case.tsignal(finished)
    case.ready_edge(withdrawn, True, CLEAR_EDGES, 1500)
    case.wait(finished)
    case.model.mbist(False)

    # Withdrawn again and raised inside that exit clear, with a word held
    running, withdrawn, raised, finished = case.event(), case.event(), case.event(), case.event()
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 1, 0, 1)
    case.ir(IR_MBIST_STATUS)
    case.poll(STATUS_RUN, STATUS_RUN, STATUS_RUN, STATUS_RUN, polls=40)
    case.tsignal(running)
    case.ir(IR_MBIST_CTRL)
    case.dr_prep(1, 0, 1, 1)
    case.moves("110", mark=withdrawn)
    case.dr_prep(1, 1, 0, 1)
    case.moves("110", mark=raised)
    case.ir(IR_MBIST_STATUS)
    for index in range(3):
        case.dr(STATUS_BITS, 0, STATUS_RUN, STATUS_ALL)
    case.mbist_wait_done()
    case.mbist_idle_status(True)
    case.tsignal(finished)
    case.wait(running)
    case.model.mbist(False)
    case.hold_word(reg_word(REG_CHIP_INDEX, 5), raised, MARCH_CYCLES, MBIST_CYCLES, in_clear=True,
                   start=withdrawn)
    case.wait(finished)
    case.model.mbist(True)
    peak_window(case, 0x410, 4, patches, 280, 12)
    case.drain()

    # rst_n with the request still high starts nothing
    released = case.event()
    case.reset(cycles=4)
    case.signal(released)
    case.set_chip(8)
    peak_window(case, 0x411, 19, patches, 280, 12)
    case.twait(released)
    case.ir(IR_MBIST_STATUS)
    for index in range(3):
        case.dr(STATUS_BITS, 0, STATUS_DONE, STATUS_ALL)
        case.tidle(30)
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 0, 1, 1)
    case.drain()
    return case


# ---------------------------------------------------------------------
# MBIST_STATUS with either number of lanes
# ---------------------------------------------------------------------

# Run by make bench-lanes6 against a six-lane build as well. The model
# has eight lanes, so the case expects only primitives of windows
# without hits, which do not depend on the lanes.
def case_lanes6():
    case = Case("lanes6", 97)
    case.mode(stall=0, decoy=30)
    case.set_chip(6)
    case.end(0x3A5)
    case.drain()

    # A single one comes out after the register's 22 bits
    parked, finished = case.event(), case.event()
    case.signal(parked)
    case.twait(parked)
    case.ir(IR_MBIST_STATUS)
    case.dr_length(64, STATUS_BITS)

    # Failing macros in partitions 1 to 3, none in the bank that a
    # six-lane build lacks
    faults = [("table", 1, 300, 9), ("banks", 1, 17, 4, "flip", "AB", 0), ("banks", 2, 200, 30, "flip", "B", 1),
              ("banks", 2, 0, 0, "stuck1", "A", 2), ("table", 3, 511, 63, "stuck0"),
              ("banks", 3, 255, 31, "stuck0", "AB", 0), ("banks", 3, 128, 16, "flip", "A", 2)]
    fails = 0
    for fault in faults:
        partition = fault[1]
        macro = 0 if fault[0] == "table" else 1 + fault[6]
        fails |= 1 << (5 * partition + macro)
        case.fault(*fault)
    case.mbist_start()
    case.mbist_wait_done(fails)
    case.mbist_idle_status(True, fails)
    case.ir(IR_MBIST_CTRL)
    case.dr(1, 0, 1, 1)
    case.tsignal(finished)
    case.wait(finished)
    case.clear_faults()
    case.model.mbist(True)
    case.end(0x3A6)
    case.drain()
    return case


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------

BUILDERS = {
    "workload":    case_workload,
    "random_1":    lambda: case_random(1),
    "random_2":    lambda: case_random(2),
    "bins":        case_bins,
    "order":       case_order,
    "resets":      case_resets,
    "mbist":       case_mbist,
    "mbist_entry": case_mbist_entry,
    "mbist_abort": case_mbist_abort,
    "mbist_fail":  case_mbist_fail,
    "tap_update":  case_tap_update,
    "mbist_clear": case_mbist_clear,
    "lanes6":      case_lanes6,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's stimulus and expected primitives.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--list", action="store_true", help="print each case's summary")
    args = parser.parse_args()

    for name in args.names or BUILDERS:
        case = BUILDERS[name]()
        lines, primitives, limit = case.write(args.out)
        if args.list:
            print(f"{name:12s} {lines:7d} ops {primitives:5d} primitives  watchdog {limit} cycles")


if __name__ == "__main__":
    main()
