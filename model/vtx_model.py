# =====================================================================
# vtx_model.py: port-level reference model of vtx_top
# =====================================================================

from collections import deque

LANES        = 8
PARTITIONS   = 4
VERTICES     = LANES * PARTITIONS
PATCHES      = 512
BINS         = 512
SUM_BINS     = 5
LAST_START   = BINS - SUM_BINS
BIN_MAX      = 255
HITS_MAX     = 2047
DROPS_MAX    = 511

KIND_HIT     = 0
KIND_END     = 1
KIND_TABLE   = 2
KIND_REG     = 3

REG_RESIDUAL_BASE = 0x00
REG_CHIP_INDEX    = 0x01

# Words that can still sit in the queue, spine or partition pipelines
# when rst_n falls. Table writes among them may or may not land.
IN_FLIGHT_WORDS = 80


# ---------------------------------------------------------------------
# Word packing
# ---------------------------------------------------------------------

def hit_word(tag, time, patch):
    return (KIND_HIT << 30) | ((tag & 0x3FF) << 20) | ((time & 0x7FF) << 9) | (patch & 0x1FF)


def end_word(tag, filler=0):
    return (KIND_END << 30) | ((tag & 0x3FF) << 20) | (filler & 0xFFFFF)


def table_word(partition, lane, patch, travel, filler=0):
    return ((KIND_TABLE << 30) | ((partition & 3) << 28) | ((lane & 7) << 25)
            | ((patch & 0x1FF) << 16) | ((filler & 0xFF) << 8) | (travel & 0xFF))


def reg_word(address, value, filler=0):
    return (KIND_REG << 30) | ((address & 0x3F) << 24) | ((filler & 0xFF) << 16) | (value & 0xFFFF)


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def vertex_index(partition, lane):
    return partition * LANES + lane


# ---------------------------------------------------------------------
# Window state
# ---------------------------------------------------------------------

class Window:
    def __init__(self, tag):
        self.tag   = tag
        self.hits  = 0
        self.drops = 0
        self.bins  = [[0] * BINS for _ in range(VERTICES)]


class UnknownEntry(Exception):
    pass


# ---------------------------------------------------------------------
# Block model
# ---------------------------------------------------------------------

class VtxModel:
    def __init__(self):
        self.table      = [[None] * PATCHES for _ in range(VERTICES)]
        self.base       = 0
        self.chip       = 0
        self.window     = None
        self.primitives = []
        self.recent     = deque(maxlen=IN_FLIGHT_WORDS)

    # Accepted word
    def accept(self, word):
        word &= 0xFFFFFFFF
        kind = word >> 30
        entry = self._entry(word)
        if entry is not None:
            self.recent.append((word, entry, self.table[entry[0]][entry[1]]))
        else:
            self.recent.append((word, None, None))
        if kind == KIND_HIT:
            self._hit((word >> 20) & 0x3FF, (word >> 9) & 0x7FF, word & 0x1FF)
        elif kind == KIND_END:
            self._window_end((word >> 20) & 0x3FF)
        elif kind == KIND_TABLE:
            if entry is not None:
                self.table[entry[0]][entry[1]] = word & 0xFF
        else:
            address = (word >> 24) & 0x3F
            if address == REG_RESIDUAL_BASE:
                self.base = signed12(word)
            elif address == REG_CHIP_INDEX:
                self.chip = word & 0xF

    @staticmethod
    def _entry(word):
        if word >> 30 != KIND_TABLE or ((word >> 25) & 7) >= LANES:
            return None
        return vertex_index((word >> 28) & 3, (word >> 25) & 7), (word >> 16) & 0x1FF

    def _hit(self, tag, time, patch):
        if self.window is None:
            self.window = Window(tag)
        window = self.window
        if tag != window.tag:
            window.drops += 1
            return
        window.hits += 1
        for vertex in range(VERTICES):
            travel = self.table[vertex][patch]
            if travel is None:
                raise UnknownEntry(f"hit on patch {patch} uses unknown entry of vertex {vertex}")
            residual = time - travel - self.base
            if 0 <= residual < 2 * BINS:
                row = window.bins[vertex]
                index = residual >> 1
                if row[index] < BIN_MAX:
                    row[index] += 1

    def _window_end(self, tag):
        window = self.window
        self.window = None
        if window is None:
            vertex, start, total, hits, flags = 0, 0, 0, 0, 0
        else:
            vertex, start, total = best_peak(window.bins)
            hits = min(window.hits, HITS_MAX)
            flags = min(window.drops, DROPS_MAX)
            if window.tag != tag:
                flags |= 1 << 9
        number = self.chip * VERTICES + vertex
        word0 = (2 << 30) | (tag << 20) | (number << 11) | total
        word1 = (3 << 30) | (start << 21) | (hits << 10) | flags
        self.primitives.append((word0, word1))

    # Core reset: open window lost, registers cleared. A table write still
    # in flight lands whole or not at all, so an entry stays known only
    # where every outcome gives the same value.
    def core_reset(self):
        self.window = None
        self.base = 0
        self.chip = 0
        outcomes = {}
        for word, entry, previous in self.recent:
            if entry is None:
                continue
            if entry not in outcomes:
                outcomes[entry] = {previous}
            outcomes[entry].add(word & 0xFF)
        for (vertex, patch), values in outcomes.items():
            if len(values) > 1 or None in values:
                self.table[vertex][patch] = None
        self.recent.clear()

    # MBIST: a complete run leaves zeros, an aborted one leaves anything
    def mbist(self, complete):
        if self.window is not None:
            raise RuntimeError("MBIST placed inside an open window")
        fill = 0 if complete else None
        self.table = [[fill] * PATCHES for _ in range(VERTICES)]
        self.recent.clear()

    def window_open(self):
        return self.window is not None

    def known(self, vertex, patch):
        return self.table[vertex][patch] is not None


# ---------------------------------------------------------------------
# Event list
# ---------------------------------------------------------------------

def expected_primitives(events):
    model = VtxModel()
    for event in events:
        if event[0] == "word":
            model.accept(event[1])
        elif event[0] == "reset":
            model.core_reset()
        elif event[0] == "mbist":
            model.mbist(event[1])
        else:
            raise ValueError(f"unknown event {event[0]}")
    return model.primitives


# ---------------------------------------------------------------------
# Peak search
# ---------------------------------------------------------------------

def best_peak(bins):
    best_total, best_vertex, best_start = -1, 0, 0
    for vertex, row in enumerate(bins):
        total = sum(row[0:SUM_BINS])
        for start in range(LAST_START + 1):
            if start:
                total += row[start + SUM_BINS - 1] - row[start - 1]
            if total > best_total:
                best_total, best_vertex, best_start = total, vertex, start
    return best_vertex, best_start, best_total


def decode_primitive(word0, word1):
    return {
        "tag":      (word0 >> 20) & 0x3FF,
        "vertex":   (word0 >> 11) & 0x1FF,
        "sum":      word0 & 0x7FF,
        "bin":      (word1 >> 21) & 0x1FF,
        "hits":     (word1 >> 10) & 0x7FF,
        "mismatch": (word1 >> 9) & 1,
        "drops":    word1 & 0x1FF,
    }
