# Reference model checks

import cmath
import math
import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "model"))

from encoder import EncodedEnd, encode_pole  # noqa: E402
from fdlm_model import (BusError, CONST_BASE, COUNT_BASE, DELAY_BASE, DISABLED_BEAT,  # noqa: E402
                        DTV, DYC, ENABLE, ERRORS, Fdlm, ID, ID_VALUE, ORDER_ERROR,
                        PARTNER, PERRORS, PSTATUS, STEP, entry_fields, signed,
                        update_complex, update_real)
from filter_sets import (FULL_SCALE, STEP_SECONDS, line_end, real_pole, split_case,  # noqa: E402
                         voltages)
from reference import SplitBound, UnsplitEnd  # noqa: E402
import make_cases  # noqa: E402


def window(end):
    return 0x1000 * (end + 1)


def configure(model, end, encoded):
    base = window(end)
    for address, data in encoded.coefficient_writes(base) + encoded.register_writes(base):
        model.write(address, data)


# Split case

UNIT = 1 << 22


def split_outputs(direct=None, steps=4):
    """Yc output of mode 0 for a unit step in vp_0, as a fraction of the step."""
    model = Fdlm(4)
    configure(model, 0, EncodedEnd(split_case(), 4))
    if direct is not None:
        model.write(window(0) + CONST_BASE + 4 * DYC, direct)
    model.write(ENABLE, 0x1)
    outputs = []
    for _ in range(steps):
        model.beat(0, True, [UNIT, 0, 0])
        last = model.parts[0].last
        outputs.append((last["am"][0] / UNIT, last["waves"][0] * 8 / UNIT))
    return outputs


def first_output_is_half(outputs):
    return outputs[0] == (0.5, 1.0)


def test_split_case():
    print("split case: d = 0, a = r = 0.5, unit step")
    outputs = split_outputs()
    print("  outputs with D = d + sum Re(r):", [am for am, _ in outputs])
    assert first_output_is_half(outputs), "first output %r, expected 0.5" % (outputs[0],)

    # The unsplit filter gives 0.5, 0.75, 0.875, 0.9375
    for n, (am, _) in enumerate(outputs):
        expected = 1 - 0.5 ** (n + 1)
        assert abs(am - expected) * UNIT <= 1, "step %d: %r, expected %r" % (n, am, expected)

    wrong = split_outputs(direct=0)
    print("  outputs with D = d alone:", [am for am, _ in wrong])
    assert not first_output_is_half(wrong), "D = d alone passed the split check"
    assert wrong[0][0] == 0.0, "D = d alone gave %r, expected 0" % (wrong[0][0],)


# Whole line against the unsplit reference

LINE_STEPS = 300
LINE_TAU = (3.25, 11.5, 29.125)
SIGNALS = ((0.88, 0.0), (0.86, -8.0))


def run_line():
    filter_set = line_end(lanes=4, tau=LINE_TAU, seed=1)
    encoded = EncodedEnd(filter_set, 4)
    model = Fdlm(4)
    for end in (0, 1):
        configure(model, end, encoded)
    model.write(PARTNER, 0b0001)
    model.write(ENABLE, 0x3)
    references = [UnsplitEnd(filter_set), UnsplitEnd(filter_set)]
    bounds = [SplitBound(encoded), SplitBound(encoded)]

    def vp(end, n):
        return voltages(n, *SIGNALS[end])

    unsplit = {}
    for n in range(1, LINE_STEPS + 2):
        for end in (0, 1):
            unsplit[end, n] = references[end].step(n, vp(end, n), references[1 - end].waves)

    rows = []
    peak = 0
    for n in range(1, LINE_STEPS + 1):
        fixed = [model.beat(end, end == 0, vp(end, n)) for end in (0, 1)]
        for end in (0, 1):
            last = model.parts[end].last
            peak = max(peak, max(abs(v) for key in ("vm", "am", "im", "ih", "hm", "wu")
                                 for v in last[key]))
        split = [bounds[end].beat(n, vp(end, n)) for end in (0, 1)]
        for end in (0, 1):
            bounds[end].read_history(n, bounds[1 - end].waves)
        for end in (0, 1):
            for i in range(3):
                exact, stored, radius = split[end][i]
                rows.append((n, end, i, fixed[end][i], exact, stored, radius,
                             unsplit[end, n + 1][i], unsplit[end, n][i]))
        if n % 100 == 0:
            print("  step %d of %d" % (n, LINE_STEPS), flush=True)
    return rows, peak, encoded


def within_bound(rows, late=False):
    """True when |fixed - unsplit| <= |stored - exact| + radius at every beat."""
    # The stored coefficients move the result by a linear amount that the
    # double-precision split computes exactly. The rounding radius adds half an
    # LSB per rounding (four per wave, one per real-state truncation), carried
    # through the stored gains and poles.
    for n, end, i, fixed, exact, stored, radius, unsplit, unsplit_late in rows:
        reference = unsplit_late if late else unsplit
        if abs(fixed - reference) > abs(stored - exact) + radius + 1e-6:
            return False
    return True


def test_line_against_unsplit_reference():
    print("whole line: two ends at full capacity, %d steps" % LINE_STEPS)
    rows, peak, encoded = run_line()
    entries = sum(sum(counts) for counts in encoded.counts)
    assert entries == 168, "line end has %d entries, expected 168" % entries
    assert peak < 0.95 * FULL_SCALE, "a value reached %.3f of full scale" % (peak / FULL_SCALE)

    split_error = max(abs(row[4] - row[7]) for row in rows)
    rounding = max(abs(row[3] - row[5]) for row in rows)
    radius = max(row[6] for row in rows)
    coefficient = max(abs(row[5] - row[4]) for row in rows)
    error = max(abs(row[3] - row[7]) for row in rows)
    print("  exact split against unsplit: %.2e LSB" % split_error)
    print("  rounding: %.1f LSB, bound %.1f LSB" % (rounding, radius))
    print("  stored coefficients: %.1f LSB" % coefficient)
    print("  fixed point against unsplit: %.1f LSB (%.4f%% of full scale), bound %.1f LSB"
          % (error, 100.0 * error / FULL_SCALE, coefficient + radius))

    # The split in double precision is the unsplit model
    assert split_error < 1e-6, "split and unsplit differ by %g LSB" % split_error

    for n, end, i, fixed, exact, stored, radius, unsplit, _ in rows:
        assert abs(fixed - stored) <= radius + 1e-6, (
            "step %d end %d phase %d: rounding %.2f above its bound %.2f"
            % (n, end, i, fixed - stored, radius))
    assert within_bound(rows), "fixed point outside the bound"

    # The same check fails when the reference is one step late
    assert not within_bound(rows, late=True), "bound check passed a one-step slip"


def test_full_capacity_sets():
    for lanes in (3, 4, 5):
        encoded = EncodedEnd(line_end(lanes=lanes), lanes)
        fill = [sum(counts) for counts in encoded.counts]
        print("LANES %d: entries per lane %s" % (lanes, fill))
        assert fill == [42] * lanes, "LANES %d: lanes hold %r" % (lanes, fill)
        frequencies = [abs(cmath.log(entry.a)) / (2 * math.pi * STEP_SECONDS)
                       for entry in encoded.entries]
        assert min(frequencies) < 1.01 and max(frequencies) > 0.99e5, "pole range"
        kinds = [entry.a.imag != 0 for entry in encoded.entries]
        assert any(kinds) and not all(kinds), "real and complex entries"


# Slow poles

def test_slow_pole_state():
    a = real_pole(1.0)
    word, exponent = encode_pole(a, 4.0 * (1 - a))
    br, bi, kr, ki = entry_fields(word)
    print("1 Hz pole: b_raw %d, e %d, kr %d" % (br, exponent, kr))
    assert (br, bi, exponent) == (13493, 0, 15), "1 Hz pole stored as %r" % ((br, bi, exponent),)

    u = round(0.004 * FULL_SCALE)
    b_stored = br * 2.0 ** -(15 + exponent)
    state = 0
    state, _ = update_real(br, kr, exponent, state, u)
    assert signed(state, 48) > 0, "48-bit state did not move"

    # Follow the exact response and settle within 0.05%
    steps = 680000
    for n in range(2, steps + 1):
        state, contribution = update_real(br, kr, exponent, state, u)
        if n % 170000 == 0:
            exact = u * (1 - (1 - b_stored) ** n)
            zr = signed(state, 48) >> 24
            print("  step %d: zr %d, exact %.1f" % (n, zr, exact), flush=True)
            assert abs(zr - exact) <= 2, "step %d: zr %d, exact %.1f" % (n, zr, exact)
    zr = signed(state, 48) >> 24
    assert abs(zr - u) <= 0.0005 * u, "settled at %d, final value %d" % (zr, u)
    assert contribution == kr * zr, "contribution %d, expected %d" % (contribution, kr * zr)

    # A 24-bit state does not move at this input
    short = 0
    for _ in range(1000):
        short, _ = update_complex(br, 0, kr, 0, exponent, short, u)
    print("  24-bit state after 1000 steps: %d" % short)
    assert short == 0, "24-bit state moved to %d" % short


# Interpolation indexes

def wave_of(step, k):
    return 1000 * (k + 1) + step


def test_interpolation_indexes():
    model = Fdlm(4)
    for k in range(3):
        model.write(window(0) + CONST_BASE + 4 * (DTV + 4 * k), 4096)
        model.write(window(0) + CONST_BASE + 4 * (DYC + k), 4096)
    fractions = (0x4000, 0x8000, 0x0000)
    model.write(window(0) + DELAY_BASE, (fractions[0] << 16) | 3)
    model.write(window(0) + DELAY_BASE + 4, (fractions[1] << 16) | 255)
    model.write(window(0) + DELAY_BASE + 8, (fractions[2] << 16) | 100)
    model.write(PARTNER, 0)
    model.write(ENABLE, 0x1)
    part = model.parts[0]
    delays = [3, 255, 100]

    def expected(m, k):
        return wave_of(m, k) if m >= 1 else 0

    for n in range(1, 301):
        if n == 200:
            model.write(window(0) + DELAY_BASE + 8, 5)
            delays[2] = 5
        model.beat(0, True, [4 * wave_of(n, k) for k in range(3)])
        assert part.last["waves"] == [wave_of(n, k) for k in range(3)], "wave of step %d" % n
        both = n in (1, 200)
        for k in range(3):
            slot_new, newer, slot_old, older = part.last["reads"][k]
            m = n + 2 - delays[k]
            assert slot_new == m % 256, "step %d mode %d: slot %d, expected %d" % (
                n, k, slot_new, m % 256)
            assert newer == expected(m, k), "step %d mode %d: sample %d, expected %d" % (
                n, k, newer, expected(m, k))
            if both:
                assert slot_old == (m - 1) % 256, "step %d mode %d: older slot %r" % (
                    n, k, slot_old)
            else:
                assert slot_old is None, "step %d mode %d read the older slot" % (n, k)
            assert older == expected(m - 1, k), "step %d mode %d: older sample %d" % (
                n, k, older)
            w = newer + ((fractions[k] * (older - newer) + 0x8000) >> 16)
            assert part.wu_next[k] == 8 * w, "step %d mode %d: wu %d, expected %d" % (
                n, k, part.wu_next[k], 8 * w)
        if n in (1, 3, 254, 256, 300):
            print("  step %d: D = 3 reads slot %d, D = 255 reads slot %d" % (
                n, part.last["reads"][0][0], part.last["reads"][1][0]))

    # D = 255 at step 300 (step number 44) reads slots 47 and 46
    assert part.last["reads"][1][0] == 47, "D = 255 read slot %d" % part.last["reads"][1][0]


# Register map

def test_register_map():
    model = Fdlm(4)
    assert model.read(ID) == ID_VALUE, "ID"
    print("register map: top registers")

    # Pending enables and partners become active at vin_first
    model.write(ENABLE, 0xFF)
    model.write(PARTNER, 0x1B)
    assert model.read(ENABLE) == 0xF, "ENABLE keeps bits 3:0"
    assert model.read(STEP) == 0, "STEP before the first beat"
    model.beat(0, True, [0, 0, 0])
    assert model.read(STEP) == 0x1B0F01, "STEP %#x" % model.read(STEP)
    model.beat(1, False, [0, 0, 0])
    model.beat(1, False, [0, 0, 0])
    assert model.read(ERRORS) == ORDER_ERROR, "ORDER_ERROR"
    model.write(ENABLE, 0x1)
    model.beat(0, True, [0, 0, 0])
    model.beat(2, False, [0, 0, 0])
    assert model.read(ERRORS) == ORDER_ERROR | DISABLED_BEAT, "DISABLED_BEAT"
    model.write(ERRORS, ORDER_ERROR)
    assert model.read(ERRORS) == DISABLED_BEAT, "W1C of ORDER_ERROR"
    assert model.read(0x0014) == 0, "unlisted top word"

    for address, size in ((ID, 0), (ID, 1), (0x0006, 2), (0x0100, 2), (0x5000, 2),
                          (0xF000, 2), (0x0FFC, 2)):
        assert model.bus_error(address, size), "no error at %#x size %d" % (address, size)
    try:
        model.read(0x5000)
        raised = False
    except BusError:
        raised = True
    assert raised, "read of 0x5000 answered"

    print("register map: partition registers")
    base = window(2)
    model.write(base + 8 * 7, 0x89ABCDEF)
    model.write(base + 8 * 7 + 4, 0x01234567)
    assert model.parts[2].coefficients[7] == 0x0123456789ABCDEF, "COEF halves"
    assert model.read(base + 8 * 7 + 4) == 0x01234567, "COEF half 1"

    model.write(base + DELAY_BASE + 4, (0x1234 << 16) | 1)
    assert model.read(base + DELAY_BASE + 4) == (0x1234 << 16) | 3, "D below 3"
    model.write(base + DELAY_BASE + 8, 0xFFFF_0000 | 0x1FF)
    assert model.read(base + DELAY_BASE + 8) == 0xFFFF00FF, "DELAY bits"
    assert model.parts[2].active_delay[2] == 3, "DELAY applied before the beat"

    model.write(base + CONST_BASE + 4 * 74, 0x12348000)
    assert model.read(base + CONST_BASE + 4 * 74) == 0xFFFF8000, "CONST sign extension"
    assert model.read(base + CONST_BASE + 4 * 75) == 0, "word after the constants"
    assert model.read(base + PSTATUS) == 4, "PSTATUS LANES"
    assert Fdlm(5).read(base + PSTATUS) == 5, "PSTATUS LANES at 5"

    # Counts, lanes beyond LANES and COUNT_ERROR
    model.write(base + COUNT_BASE + 4 * 3, 0xFF)
    assert model.read(base + COUNT_BASE + 4 * 3) == 0x3F, "COUNT bits"
    assert model.read(base + PERRORS) == 1, "COUNT_ERROR at 63 entries"
    model.write(base + COUNT_BASE + 4 * 3, 40)
    model.write(base + COUNT_BASE + 4 * 20, 2)
    model.write(base + PERRORS, 1)
    assert model.read(base + PERRORS) == 0, "PERRORS W1C at 42 entries"
    model.write(base + COUNT_BASE + 4 * 20, 3)
    assert model.read(base + PERRORS) == 1, "COUNT_ERROR at 43 entries"
    order = list(model.parts[2].lane_entries(0))
    assert len(order) == 42 and order[-1] == (41, 20), "lane runs its first 42 entries"
    assert model.read(base + COUNT_BASE + 4 * 24) == 0, "count of filter 24"
    small = Fdlm(3)
    small.write(base + COUNT_BASE + 128 * 3, 5)
    assert small.read(base + COUNT_BASE + 128 * 3) == 0, "count of lane 3 at LANES = 3"
    assert small.read(base + COUNT_BASE + 128 * 2) == 0, "count of lane 2"

    print("register map: core reset")
    model.core_reset()
    assert model.read(ENABLE) == 0 and model.read(PARTNER) == 0, "top registers after reset"
    assert model.read(STEP) == 0 and model.read(ERRORS) == 0, "STEP and ERRORS after reset"
    assert model.read(base + DELAY_BASE + 4) == 3, "DELAY after reset"
    assert model.read(base + COUNT_BASE + 4 * 3) == 0, "COUNT after reset"
    assert model.read(base + CONST_BASE + 4 * 74) == 0, "CONST after reset"
    assert model.read(base + PERRORS) == 0, "PERRORS after reset"
    assert model.read(base + 8 * 7) == 0x89ABCDEF, "coefficient memory after reset"


# Case files

def test_case_files_current():
    folder = os.path.join(os.path.dirname(HERE), "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        make_cases.main([scratch])
        for name in sorted(os.listdir(scratch)):
            with open(os.path.join(scratch, name)) as handle:
                generated = handle.read()
            path = os.path.join(folder, name)
            assert os.path.exists(path), "%s is missing, run model/make_cases.py" % name
            with open(path) as handle:
                assert handle.read() == generated, "%s differs from its generator" % name
            for line in generated.splitlines():
                assert line.startswith("//") or (
                    len(line) == 32 and int(line, 16) >= 0), "%s: bad line %r" % (name, line)


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        print("%s ..." % test.__name__, flush=True)
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAILED: %s" % error, flush=True)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
