# Arbelos-FDLM reference model

LANE_DEPTH = 42
FILTERS = 24
GROUPS = 12
CONSTANTS = 75
MODES = 3
PHASES = 3
SLOTS = 256
EXPONENT_BASE = 240
ID_VALUE = 0x46444C4D
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1

# Constant indexes
DTV = 0
DYC = 9
DH = 12
EH = 15
EYC = 18
ETV = 21
DTI = 30
ETI = 39
FOLD_F = 48
FOLD_GM = 57
FOLD_K = 66

# Partition window offsets
COEF_END = 0x800
DELAY_BASE = 0x800
COUNT_BASE = 0x900
COUNT_STRIDE = 128
CONST_BASE = 0xC00
PSTATUS = 0xE00
PERRORS = 0xE04

# Top register addresses
ID = 0x0000
ENABLE = 0x0004
PARTNER = 0x0008
STEP = 0x000C
ERRORS = 0x0010
ORDER_ERROR = 1
DISABLED_BEAT = 2


class BusError(Exception):
    pass


# Exact integer operations

def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, x))


def rs(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sh(x, shift):
    if shift >= 0:
        return x << shift
    return rs(x, -shift)


def signed(x, width):
    x &= (1 << width) - 1
    if x >> (width - 1):
        x -= 1 << width
    return x


def wrap48(x):
    return signed(x, 48)


def R(x):
    return sat(rs(wrap48(x), 12), 24)


def U(v):
    return v << 12


# Filter numbering

def filter_group(f):
    if f < 9:
        return f // 3
    if f < 15:
        return f - 6
    return 9 + (f - 15) // 3


def filter_input(f, vp, wu, vm, im):
    if f < 9:
        return vp[f % 3]
    if f < 12:
        return wu[f - 9]
    if f < 15:
        return vm[f - 12]
    return im[(f - 15) % 3]


# Pole entries

def entry_fields(word):
    br = signed(word, 16)
    bi = signed(word >> 16, 16)
    kr = signed(word >> 32, 16)
    ki = signed(word >> 48, 16)
    return br, bi, kr, ki


def update_real(br, kr, exponent, state, u):
    z48 = signed(state, 48)
    d = sat(u - (z48 >> 24), 24)
    z48 = sat(z48 + sh(br * d, 9 - exponent), 48)
    return z48 & MASK48, kr * (z48 >> 24)


def update_complex(br, bi, kr, ki, exponent, state, u):
    zr = signed(state >> 24, 24)
    zi = signed(state, 24)
    s = 15 + exponent
    d = sat(u - zr, 24)
    zr_new = sat(zr + rs(br * d + bi * zi, s), 24)
    zi_new = sat(zi + rs(bi * d - br * zi, s), 24)
    state_new = ((zr_new & 0xFFFFFF) << 24) | (zi_new & 0xFFFFFF)
    return state_new, kr * zr_new - ki * zi_new


def update_entry(word, exponent, state, u):
    br, bi, kr, ki = entry_fields(word)
    if bi == 0:
        return update_real(br, kr, exponent, state, u)
    return update_complex(br, bi, kr, ki, exponent, state, u)


def pack_values(values):
    data = 0
    for index, value in enumerate(values):
        data |= (value & 0xFFFFFF) << (24 * index)
    return data


def unpack_values(data):
    return [signed(data >> (24 * index), 24) for index in range(3)]


class Partition:
    """One line end, as fdlm_part."""

    def __init__(self, lanes=4):
        if lanes not in (3, 4, 5):
            raise ValueError("LANES must be 3, 4 or 5")
        self.lanes = lanes

        # Memories keep their contents through a reset
        self.coefficients = [0] * SLOTS
        self.banks = [[0] * SLOTS, [0] * SLOTS]
        self.history = [[0] * MODES for _ in range(SLOTS)]
        self.reset()

    def reset(self):
        self.delay = [3] * MODES
        self.fraction = [0] * MODES
        self.active_delay = [3] * MODES
        self.active_fraction = [0] * MODES
        self.counts = [[0] * FILTERS for _ in range(self.lanes)]
        self.constants = [0] * CONSTANTS
        self.count_error = 0

        # Carried values of the direct unit
        self.htv = [0] * MODES
        self.hyc = [0] * MODES
        self.hm = [0] * MODES
        self.wu_now = [0] * MODES
        self.wu_next = [0] * MODES
        self.older = [0] * MODES
        self.groups = [0] * GROUPS
        self.bank_select = 0
        self.valid = [False] * SLOTS
        self.history_step = [None] * SLOTS
        self.restart_step = 0
        self.read_both = True
        self.step = 0
        self.step_count = 0
        self.last = {}

    # Register map

    def read(self, offset):
        if offset < COEF_END:
            word = self.coefficients[offset >> 3]
            return (word >> (32 * ((offset >> 2) & 1))) & MASK32
        if offset < DELAY_BASE + 4 * MODES:
            k = (offset - DELAY_BASE) >> 2
            return (self.fraction[k] << 16) | self.delay[k]
        place = self.count_place(offset)
        if place is not None:
            lane, f = place
            return self.counts[lane][f]
        if CONST_BASE <= offset < CONST_BASE + 4 * CONSTANTS:
            return self.constants[(offset - CONST_BASE) >> 2] & MASK32
        if offset == PSTATUS:
            return self.lanes
        if offset == PERRORS:
            return self.count_error
        return 0

    def write(self, offset, data):
        if offset < COEF_END:
            word = offset >> 3
            shift = 32 * ((offset >> 2) & 1)
            kept = self.coefficients[word] & ~(MASK32 << shift)
            self.coefficients[word] = kept | ((data & MASK32) << shift)
        elif offset < DELAY_BASE + 4 * MODES:
            k = (offset - DELAY_BASE) >> 2
            self.delay[k] = max(3, data & 0xFF)
            self.fraction[k] = (data >> 16) & 0xFFFF
        elif self.count_place(offset) is not None:
            lane, f = self.count_place(offset)
            self.counts[lane][f] = data & 0x3F
        elif CONST_BASE <= offset < CONST_BASE + 4 * CONSTANTS:
            self.constants[(offset - CONST_BASE) >> 2] = signed(data, 16)
        elif offset == PERRORS and data & 1:
            self.count_error = 0
        self.check_counts()

    def count_place(self, offset):
        if not COUNT_BASE <= offset < CONST_BASE:
            return None
        lane = (offset - COUNT_BASE) // COUNT_STRIDE
        f = ((offset - COUNT_BASE) % COUNT_STRIDE) >> 2
        if lane >= self.lanes or f >= FILTERS:
            return None
        return lane, f

    def check_counts(self):
        # COUNT_ERROR follows the counts as a level, sticky until cleared
        for lane in range(self.lanes):
            if sum(self.counts[lane]) > LANE_DEPTH:
                self.count_error = 1

    def exponent(self, address):
        word = self.coefficients[EXPONENT_BASE + (address >> 4)]
        return (word >> (4 * (address & 15))) & 0xF

    # Voltage beat

    def restart(self):
        self.htv = [0] * MODES
        self.hyc = [0] * MODES
        self.hm = [0] * MODES
        self.wu_now = [0] * MODES
        self.wu_next = [0] * MODES
        self.older = [0] * MODES
        self.groups = [0] * GROUPS
        self.restart_step = self.step_count

        # Keep only a wave of the restart step itself, which the partner can
        # deliver before this end's own beat of that step.
        for slot in range(SLOTS):
            written = self.history_step[slot]
            if written is None or written != self.step_count:
                self.valid[slot] = False

    def beat(self, step, step_count, restart, vp):
        self.step = step
        self.step_count = step_count
        if restart:
            self.restart()

        # Apply delays written since the last beat
        changed = self.delay != self.active_delay
        self.active_delay = list(self.delay)
        self.active_fraction = list(self.fraction)
        self.read_both = restart or changed

        ih, waves, vm, im = self.direct(vp)
        self.run_pass(vp, vm, im, restart)
        return ih, waves

    def direct(self, vp):
        c = self.constants
        p = self.groups
        ptv = p[0:3]
        ph = p[3:6]
        pyc = p[6:9]
        pti = p[9:12]

        vm = [R(sum(c[DTV + 3 * k + j] * vp[j] for j in range(3)) + U(self.htv[k]))
              for k in range(MODES)]
        am = [R(c[DYC + k] * vm[k] + U(self.hyc[k])) for k in range(MODES)]
        im = [sat(am[k] - self.hm[k], 24) for k in range(MODES)]
        waves = [sat(rs(am[k] + im[k], 3), 21) for k in range(MODES)]
        hm_next = [R(U(ph[k]) + c[DH + k] * self.wu_next[k] + c[EH + k] * self.wu_now[k])
                   for k in range(MODES)]

        # Form the history currents
        ih = []
        for i in range(PHASES):
            q = U(pti[i])
            for k in range(MODES):
                q += c[FOLD_K + 3 * i + k] * ptv[k]
                q += c[DTI + 3 * i + k] * sat(pyc[k] - hm_next[k], 24)
            total = q
            for j in range(3):
                total += c[FOLD_F + 3 * i + j] * vp[j]
            for k in range(MODES):
                total += c[FOLD_GM + 3 * i + k] * vm[k]
                total += c[ETI + 3 * i + k] * im[k]
            ih.append(R(total))

        # Carry the history terms to the next beat
        self.htv = [R(U(ptv[k]) + sum(c[ETV + 3 * k + j] * vp[j] for j in range(3)))
                    for k in range(MODES)]
        self.hyc = [R(U(pyc[k]) + c[EYC + k] * vm[k]) for k in range(MODES)]
        self.hm = hm_next
        self.last = {"vm": vm, "am": am, "im": im, "waves": waves, "ih": ih,
                     "hm": hm_next, "wu": list(self.wu_now)}
        return ih, waves, vm, im

    def lane_entries(self, lane):
        # Yield (address, filter) in the lane's order, at most 42 entries
        address = LANE_DEPTH * lane
        end = address + LANE_DEPTH
        for f in range(FILTERS):
            for _ in range(self.counts[lane][f]):
                if address == end:
                    return
                yield address, f
                address += 1

    def run_pass(self, vp, vm, im, restart):
        self.check_counts()
        source = self.banks[self.bank_select]
        target = self.banks[1 - self.bank_select]
        sums = [0] * GROUPS
        for lane in range(self.lanes):
            for address, f in self.lane_entries(lane):
                u = filter_input(f, vp, self.wu_now, vm, im)
                old = 0 if restart else source[address]
                new, contribution = update_entry(self.coefficients[address],
                                                 self.exponent(address), old, u)
                target[address] = new
                sums[filter_group(f)] += contribution
        self.bank_select = 1 - self.bank_select
        self.groups = [R(total) for total in sums]

    # Wave history

    def write_wave(self, step, step_count, waves):
        slot = step % SLOTS
        self.history[slot] = list(waves)
        self.history_step[slot] = step_count
        self.valid[slot] = True

    def sample(self, offset, k):
        # Sample of step n + offset, zero before the restart or if unwritten
        slot = (self.step + offset) % SLOTS
        if self.step_count + offset < self.restart_step or not self.valid[slot]:
            return slot, 0
        return slot, self.history[slot][k]

    def read_history(self):
        reads = []
        wu = []
        for k in range(MODES):
            delay = self.active_delay[k]
            slot_new, newer = self.sample(2 - delay, k)
            if self.read_both:
                slot_old, older = self.sample(1 - delay, k)
            else:
                slot_old, older = None, self.older[k]
            w = newer + rs(self.active_fraction[k] * (older - newer), 16)
            wu.append(8 * w)
            self.older[k] = newer
            reads.append((slot_new, newer, slot_old, older))
        self.wu_now = self.wu_next
        self.wu_next = wu
        self.last["reads"] = reads


class Fdlm:
    """The top level, fdlm, with its four partitions."""

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.parts = [Partition(lanes) for _ in range(4)]
        self.step_count = 0
        self.held = False
        self.reset()

    def reset(self):
        self.pending_enable = 0
        self.pending_partner = 0
        self.active_enable = 0
        self.active_partner = 0
        self.step = 0
        self.previous_end = 0
        self.errors = 0
        self.restart_flags = [False] * 4
        for part in self.parts:
            part.reset()

    def core_reset(self):
        self.reset()

    # Register bus

    @staticmethod
    def mapped(address):
        return address < 0x100 or 0x1000 <= address < 0x5000

    def bus_error(self, address, size=2):
        if size != 2 or address & 3:
            return True
        if not self.mapped(address):
            return True
        return self.held

    def read(self, address):
        if self.bus_error(address):
            raise BusError(hex(address))
        if address >= 0x1000:
            return self.parts[(address >> 12) - 1].read(address & 0xFFF)
        if address == ID:
            return ID_VALUE
        if address == ENABLE:
            return self.pending_enable
        if address == PARTNER:
            return self.pending_partner
        if address == STEP:
            return self.step | (self.active_enable << 8) | (self.active_partner << 16)
        if address == ERRORS:
            return self.errors
        return 0

    def write(self, address, data):
        if self.bus_error(address):
            raise BusError(hex(address))
        if address >= 0x1000:
            self.parts[(address >> 12) - 1].write(address & 0xFFF, data)
        elif address == ENABLE:
            self.pending_enable = data & 0xF
        elif address == PARTNER:
            self.pending_partner = data & 0xFF
        elif address == ERRORS:
            self.errors &= ~data & 3

    # Solver link

    def enabled(self, end):
        return (self.active_enable >> end) & 1 == 1

    def partner(self, end):
        return (self.active_partner >> (2 * end)) & 3

    def open_step(self):
        old_enable = self.active_enable
        old_partner = self.active_partner
        self.step = (self.step + 1) % SLOTS
        self.step_count += 1
        self.active_enable = self.pending_enable
        self.active_partner = self.pending_partner
        for end in range(4):
            partner = self.partner(end)
            enabled = self.enabled(end) and not (old_enable >> end) & 1
            partner_changed = partner != (old_partner >> (2 * end)) & 3
            partner_enabled = self.enabled(partner) and not (old_enable >> partner) & 1
            if enabled or partner_changed or partner_enabled:
                self.restart_flags[end] = True

    def beat(self, end, first, vp):
        """Take one voltage beat and return its history currents, or None."""
        if first:
            self.open_step()
        elif end <= self.previous_end:
            self.errors |= ORDER_ERROR
        self.previous_end = end
        if not self.enabled(end):
            self.errors |= DISABLED_BEAT
            return None

        restart = self.restart_flags[end]
        self.restart_flags[end] = False
        part = self.parts[end]
        ih, waves = part.beat(self.step, self.step_count, restart, vp)

        # Route the waves by the selections of this step
        for receiver in range(4):
            if self.enabled(receiver) and self.partner(receiver) == end:
                self.parts[receiver].write_wave(self.step, self.step_count, waves)

        part.read_history()
        return ih
