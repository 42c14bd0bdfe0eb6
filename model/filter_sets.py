# Line-end filter sets and solver voltages

import cmath
import math
import random

from encoder import Filter, FilterSet
from fdlm_model import LANE_DEPTH

STEP_SECONDS = 2e-6
FULL_SCALE = 1 << 23
SQRT3 = math.sqrt(3.0)

# Amplitude-invariant Clarke transformation and its inverse
CLARKE = [[1 / 3, 1 / 3, 1 / 3],
          [2 / 3, -1 / 3, -1 / 3],
          [0.0, 1 / SQRT3, -1 / SQRT3]]
CLARKE_INVERSE = [[1.0, 1.0, 0.0],
                  [1.0, -0.5, SQRT3 / 2],
                  [1.0, -0.5, -SQRT3 / 2]]

# Ground mode first, then the two aerial modes
YC_HIGH = [0.17, 0.26, 0.26]
YC_RISE = [0.14, 0.07, 0.07]
H_GAIN = [0.78, 0.9, 0.9]
H_LOW = [5.0, 20.0, 20.0]

# Filter weights for dealing out the entries
WEIGHT_TV = 1.0
WEIGHT_H = 2.5
WEIGHT_YC = 3.0
WEIGHT_TI = 1.0

HARMONICS = ((5, 0.05), (7, 0.03), (11, 0.01))


def real_pole(frequency):
    return math.exp(-2 * math.pi * frequency * STEP_SECONDS)


def complex_pole(frequency, damping=1.0):
    omega = 2 * math.pi * frequency
    return cmath.exp(complex(-damping * omega, omega) * STEP_SECONDS)


def log_spaced(count, low, high):
    if count == 1:
        return [math.sqrt(low * high)]
    ratio = (high / low) ** (1.0 / (count - 1))
    return [low * ratio ** index for index in range(count)]


def pole_terms(count, low, high, total_gain, complex_from=2000.0, twist=0.3):
    """Poles spread evenly in log frequency whose DC gains add to total_gain."""
    terms = []
    if count == 0:
        return terms
    gain = total_gain / count
    for index, frequency in enumerate(log_spaced(count, low, high)):
        if frequency >= complex_from and index % 2 == 1:
            a = complex_pole(frequency)
            r = gain * (1 - a) * complex(1, twist if index % 4 == 1 else -twist)
        else:
            a = real_pole(frequency)
            r = gain * (1 - a)
        terms.append((a, r))
    return terms


def apportion(total, weights):
    """Whole numbers in proportion to weights that add up to total."""
    scale = total / sum(weights)
    shares = [w * scale for w in weights]
    counts = [math.floor(share) for share in shares]
    order = sorted(range(len(weights)), key=lambda index: counts[index] - shares[index])
    for index in order[:total - sum(counts)]:
        counts[index] += 1
    return counts


def transformation(base, counts, low, high, part, rng):
    """A 3x3 filter matrix near base with small frequency-dependent parts."""
    matrix = []
    for row in range(3):
        filters = []
        for column in range(3):
            nominal = base[row][column]
            size = part * (abs(nominal) if nominal else 0.2)
            moving = size * rng.choice((-1.0, 1.0))
            poles = pole_terms(counts[3 * row + column], low, high, moving)
            filters.append(Filter(nominal - moving, poles))
        matrix.append(filters)
    return matrix


def line_end(lanes=4, entries=None, tau=(3.25, 11.5, 29.125), seed=1, part=0.02,
             yc_high=YC_HIGH, yc_rise=YC_RISE, h_gain=H_GAIN):
    """A three-phase line end with poles from 1 Hz to 100 kHz."""
    rng = random.Random(seed)
    total = LANE_DEPTH * lanes if entries is None else entries
    weights = [WEIGHT_TV] * 9 + [WEIGHT_H] * 3 + [WEIGHT_YC] * 3 + [WEIGHT_TI] * 9
    counts = apportion(total, weights)
    tv = transformation(CLARKE, counts[0:9], 10.0, 1.0e5, part, rng)
    h = [Filter(0.0, pole_terms(counts[9 + k], H_LOW[k], 1.0e5, h_gain[k]))
         for k in range(3)]
    yc = [Filter(yc_high[k], pole_terms(counts[12 + k], 1.0, 1.0e5, yc_rise[k]))
          for k in range(3)]
    ti = transformation(CLARKE_INVERSE, counts[15:24], 10.0, 1.0e5, part, rng)
    return FilterSet(tv, h, yc, ti, tau)


def split_case():
    """Identity transformations and one Yc pole a = r = 0.5 with d = 0."""
    identity = [[Filter(1.0 if row == column else 0.0) for column in range(3)]
                for row in range(3)]
    inverse = [[Filter(1.0 if row == column else 0.0) for column in range(3)]
               for row in range(3)]
    h = [Filter() for _ in range(3)]
    yc = [Filter(0.0, [(0.5, 0.5)]), Filter(), Filter()]
    return FilterSet(identity, h, yc, inverse, (3, 3, 3))


def slow_set(slow_gain, tau=(3.5, 5.25, 8.0)):
    """Real poles from 1 Hz to 100 Hz only, with a strong 1 Hz Yc pole."""
    def slow_terms(gains):
        return [(real_pole(frequency), gain * (1 - real_pole(frequency)))
                for frequency, gain in zip((1.0, 10.0, 100.0), gains) if gain]

    tv = [[Filter(CLARKE[k][j] * 0.99, slow_terms((0.01 * CLARKE[k][j], 0.0, 0.0)))
           for j in range(3)] for k in range(3)]
    h = [Filter(0.0, slow_terms((0.2, 0.3, 0.3 * H_GAIN[k]))) for k in range(3)]
    yc = [Filter(YC_HIGH[k], slow_terms((slow_gain, 0.05, 0.02))) for k in range(3)]
    ti = [[Filter(CLARKE_INVERSE[i][k], slow_terms((0.0, 0.01, 0.0)))
           for k in range(3)] for i in range(3)]
    return FilterSet(tv, h, yc, ti, tau)


def direct_set(tau=(3.0, 4.5, 6.25)):
    """Nonzero direct terms in every filter class and few poles."""
    tv = [[Filter(CLARKE[k][j] + 0.03 * (k - j),
                  [(real_pole(300.0 * (k + 1)), 0.01 * (1 - real_pole(300.0 * (k + 1))))])
           for j in range(3)] for k in range(3)]
    h = [Filter(0.08 + 0.02 * k, [(real_pole(3000.0), 0.6 * (1 - real_pole(3000.0)))])
         for k in range(3)]
    yc = [Filter(YC_HIGH[k], [(real_pole(20.0), 0.04 * (1 - real_pole(20.0))),
                              (complex_pole(8000.0), 0.02 * (1 - complex_pole(8000.0)))])
          for k in range(3)]
    ti = [[Filter(CLARKE_INVERSE[i][k] - 0.04 * (i + 1) * (k - 1))
           for k in range(3)] for i in range(3)]
    ti[1][1] = Filter(CLARKE_INVERSE[1][1], [(real_pole(50.0), 0.02 * (1 - real_pole(50.0)))])
    return FilterSet(tv, h, yc, ti, tau)


def random_set(rng, entries, tau, counts=None):
    """Random stable poles, residues and direct terms within range, with random or given counts a filter."""
    if counts is None:
        counts = [0] * 24
        for _ in range(entries):
            counts[rng.randrange(24)] += 1
    filters = []
    for f in range(24):
        poles = []
        for _ in range(counts[f]):
            frequency = 10 ** rng.uniform(0.0, 5.0)
            if frequency > 500.0 and rng.random() < 0.4:
                a = complex_pole(frequency, rng.uniform(0.1, 1.0))
                gain = rng.uniform(-0.3, 0.3) * complex(1, rng.uniform(-1, 1))
            else:
                a = real_pole(frequency)
                gain = rng.uniform(-3.0, 3.0) if frequency < 20.0 else rng.uniform(-0.4, 0.4)
            poles.append((a, gain * (1 - a)))
        filters.append(Filter(rng.uniform(-1.2, 1.2), poles))
    tv = [filters[3 * k:3 * k + 3] for k in range(3)]
    ti = [filters[15 + 3 * i:18 + 3 * i] for i in range(3)]
    return FilterSet(tv, filters[9:12], filters[12:15], ti, tau)


def voltages(step, amplitude=0.88, angle=0.0, harmonics=HARMONICS, offset=40.0):
    """Three phase voltages of a solver step at 50 Hz, as 24-bit values."""
    theta = 2 * math.pi * 50.0 * step * STEP_SECONDS + math.radians(angle + offset)
    values = []
    for phase in range(3):
        position = theta - 2 * math.pi * phase / 3
        level = math.sin(position)
        for order, share in harmonics:
            level += share * math.sin(order * position)
        values.append(int(round(amplitude * level * FULL_SCALE)))
    return values
