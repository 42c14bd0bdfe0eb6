# Host-side coefficient encoder

import math

from fdlm_model import (CONSTANTS, CONST_BASE, COUNT_BASE, COUNT_STRIDE, DELAY_BASE,
                        DH, DTI, DTV, DYC, EH, ETI, ETV, EXPONENT_BASE, EYC, FILTERS,
                        FOLD_F, FOLD_GM, FOLD_K, LANE_DEPTH, MASK32, entry_fields, sat)


def round_sat(x, width):
    return sat(math.floor(x + 0.5), width)


class Filter:
    """y(n) = d u(n) + sum Re(r x(n)), x(n) = a x(n-1) + u(n)."""

    def __init__(self, d=0.0, poles=()):
        self.d = float(d)
        self.poles = [(complex(a), complex(r)) for a, r in poles]
        for a, r in self.poles:
            if a.imag == 0 and r.imag != 0:
                raise ValueError("a real pole needs a real residue")

    def direct(self):
        return self.d + sum(r.real for _, r in self.poles)

    def history_gain(self):
        return sum((r * a).real for a, r in self.poles)


class FilterSet:
    """The 24 filters of one line end and the delays of its three modes."""

    def __init__(self, tv, h, yc, ti, tau):
        self.tv = tv
        self.h = h
        self.yc = yc
        self.ti = ti
        self.tau = list(tau)

    def filters(self):
        tv = [self.tv[k][j] for k in range(3) for j in range(3)]
        ti = [self.ti[i][k] for i in range(3) for k in range(3)]
        return tv + list(self.h) + list(self.yc) + ti

    def entries(self):
        return sum(len(line_filter.poles) for line_filter in self.filters())


def encode_pole(a, r):
    """Return the entry word and its exponent for one pole term."""
    a = complex(a)
    r = complex(r)
    b = 1 - a

    # Pick the largest exponent that keeps both parts below 2^15
    exponent = 0
    for e in range(15, -1, -1):
        scale = 2.0 ** (15 + e)
        if (abs(math.floor(b.real * scale + 0.5)) < 2 ** 15
                and abs(math.floor(b.imag * scale + 0.5)) < 2 ** 15):
            exponent = e
            break
    scale = 2.0 ** (15 + exponent)
    br = round_sat(b.real * scale, 16)
    bi = round_sat(b.imag * scale, 16)
    if a.imag == 0 and bi != 0:
        raise ValueError("a real pole must have bi = 0")
    if a.imag != 0 and bi == 0:
        raise ValueError("complex pole %r rounds to a real entry" % a)

    k = r * a * a / b
    kr = round_sat(k.real * 4096, 16)
    ki = 0 if a.imag == 0 else round_sat(k.imag * 4096, 16)
    word = (br & 0xFFFF) | ((bi & 0xFFFF) << 16) | ((kr & 0xFFFF) << 32) | ((ki & 0xFFFF) << 48)
    return word, exponent


def decode_pole(word, exponent):
    """Return the stored b and k of an entry word as complex numbers."""
    br, bi, kr, ki = entry_fields(word)
    scale = 2.0 ** -(15 + exponent)
    return complex(br * scale, bi * scale), complex(kr, ki) / 4096


def exact_constants(filter_set):
    """The 75 direct-unit constants in double precision."""
    filters = filter_set.filters()
    d = [line_filter.direct() for line_filter in filters]
    e = [line_filter.history_gain() for line_filter in filters]
    c = [0.0] * CONSTANTS
    for k in range(3):
        c[DYC + k] = d[12 + k]
        c[DH + k] = d[9 + k]
        c[EH + k] = e[9 + k]
        c[EYC + k] = e[12 + k]
        for j in range(3):
            c[DTV + 3 * k + j] = d[3 * k + j]
            c[ETV + 3 * k + j] = e[3 * k + j]
    for i in range(3):
        for k in range(3):
            c[DTI + 3 * i + k] = d[15 + 3 * i + k]
            c[ETI + 3 * i + k] = e[15 + 3 * i + k]

    # Fold the constant products of the history current
    for i in range(3):
        for j in range(3):
            c[FOLD_F + 3 * i + j] = sum(c[DTI + 3 * i + k] * c[DYC + k] * c[ETV + 3 * k + j]
                                        for k in range(3))
        for k in range(3):
            c[FOLD_GM + 3 * i + k] = c[DTI + 3 * i + k] * c[EYC + k]
            c[FOLD_K + 3 * i + k] = c[DTI + 3 * i + k] * c[DYC + k]
    return c


def encode_delay(tau):
    whole = math.floor(tau)
    fraction = math.floor((tau - whole) * 65536 + 0.5)
    if fraction == 65536:
        whole += 1
        fraction = 0
    if not 3 <= whole <= 255:
        raise ValueError("delay %r outside 3 to 256 steps" % tau)
    return whole, fraction


class Entry:
    def __init__(self, address, f, a, r, word, exponent):
        self.address = address
        self.filter = f
        self.a = complex(a)
        self.r = complex(r)
        self.word = word
        self.exponent = exponent


class EncodedEnd:
    """Coefficient words, counts, constants and delays of one line end."""

    def __init__(self, filter_set, lanes=4, packing="deal"):
        self.lanes = lanes
        self.filter_set = filter_set
        entries = [(f, a, r) for f, line_filter in enumerate(filter_set.filters())
                   for a, r in line_filter.poles]
        if len(entries) > LANE_DEPTH * lanes:
            raise ValueError("%d entries exceed the capacity of %d lanes"
                             % (len(entries), lanes))

        # Deal the entries to the lanes in filter order, or fill each lane in turn
        self.counts = [[0] * FILTERS for _ in range(lanes)]
        self.entries = []
        self.words = {}
        fill = [0] * lanes
        for index, (f, a, r) in enumerate(entries):
            lane = index % lanes if packing == "deal" else index // LANE_DEPTH
            address = LANE_DEPTH * lane + fill[lane]
            fill[lane] += 1
            word, exponent = encode_pole(a, r)
            self.counts[lane][f] += 1
            self.entries.append(Entry(address, f, a, r, word, exponent))
            self.words[address] = word

        # Pack the exponents sixteen to a word
        for entry in self.entries:
            slot = EXPONENT_BASE + (entry.address >> 4)
            shift = 4 * (entry.address & 15)
            self.words[slot] = self.words.get(slot, 0) | (entry.exponent << shift)

        self.exact = exact_constants(filter_set)
        self.constants = [round_sat(x * 4096, 16) for x in self.exact]
        self.delays = [encode_delay(tau) for tau in filter_set.tau]

    def coefficient_writes(self, base):
        writes = []
        for address in sorted(self.words):
            word = self.words[address]
            writes.append((base + 8 * address, word & MASK32))
            writes.append((base + 8 * address + 4, (word >> 32) & MASK32))
        return writes

    def count_writes(self, base):
        return [(base + COUNT_BASE + COUNT_STRIDE * lane + 4 * f, count)
                for lane in range(self.lanes)
                for f, count in enumerate(self.counts[lane]) if count]

    def constant_writes(self, base):
        return [(base + CONST_BASE + 4 * i, value & 0xFFFF)
                for i, value in enumerate(self.constants) if value]

    def delay_writes(self, base):
        return [(base + DELAY_BASE + 4 * k, (fraction << 16) | whole)
                for k, (whole, fraction) in enumerate(self.delays)
                if (whole, fraction) != (3, 0)]

    def register_writes(self, base):
        return self.count_writes(base) + self.constant_writes(base) + self.delay_writes(base)
