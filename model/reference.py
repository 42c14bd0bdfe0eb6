# Double-precision line references

import math

from fdlm_model import (DH, DTI, DTV, DYC, EH, ETI, ETV, EYC, FOLD_F, FOLD_GM, FOLD_K,
                        filter_group, filter_input)
from encoder import decode_pole

ROUND = 0.5
WAVE_ROUND = 4.0
COMPLEX_ROUND = math.sqrt(0.5)
FRACTION_ROUND = 2.0 ** -25
NO_WAVES = ((0.0, 0.0, 0.0),) * 3


def delayed_wave(waves, step, tau, k):
    whole = math.floor(tau)
    fraction = tau - whole
    newer = waves.get(step - whole, (0.0, 0.0, 0.0))[k]
    older = waves.get(step - whole - 1, (0.0, 0.0, 0.0))[k]
    return newer + fraction * (older - newer)


class UnsplitEnd:
    """The whole line model of one end, y(n) = d u(n) + sum Re(r x(n))."""

    def __init__(self, filter_set):
        self.filters = filter_set.filters()
        self.tau = filter_set.tau
        self.states = [[0j] * len(line_filter.poles) for line_filter in self.filters]
        self.waves = {}
        d = [line_filter.direct() for line_filter in self.filters]
        self.g = [[sum(d[15 + 3 * i + k] * d[12 + k] * d[3 * k + j] for k in range(3))
                   for j in range(3)] for i in range(3)]

    def output(self, f, u):
        line_filter = self.filters[f]
        states = self.states[f]
        y = line_filter.d * u
        for index, (a, r) in enumerate(line_filter.poles):
            states[index] = a * states[index] + u
            y += (r * states[index]).real
        return y

    def step(self, step, vp, partner_waves):
        """Return Ih(n) = ip(n) - G vp(n) and keep the outgoing wave b(n)."""
        vm = [sum(self.output(3 * k + j, vp[j]) for j in range(3)) for k in range(3)]
        am = [self.output(12 + k, vm[k]) for k in range(3)]
        w = [delayed_wave(partner_waves, step, self.tau[k], k) for k in range(3)]
        hm = [self.output(9 + k, w[k]) for k in range(3)]
        im = [am[k] - hm[k] for k in range(3)]
        self.waves[step] = tuple(am[k] + im[k] for k in range(3))
        ip = [sum(self.output(15 + 3 * i + k, im[k]) for k in range(3)) for i in range(3)]
        return [ip[i] - sum(self.g[i][j] * vp[j] for j in range(3)) for i in range(3)]


class BoundEntry:
    """A pole entry as (exact, stored) pairs of b and k, with its state."""

    def __init__(self, entry):
        self.filter = entry.filter
        self.group = filter_group(entry.filter)
        self.real = entry.a.imag == 0
        b_exact = 1 - entry.a
        b_stored, k_stored = decode_pole(entry.word, entry.exponent)
        self.b = (b_exact, b_stored)
        self.k = (entry.r * entry.a * entry.a / b_exact, k_stored)
        self.a_size = abs(1 - b_stored)
        self.b_size = abs(b_stored)
        self.k_size = abs(k_stored)
        self.z = (0j, 0j)
        self.radius = 0.0


class SplitBound:
    """The split line model in double precision, with its rounding bound.

    Every quantity is a triple: its exact value, its value with the stored
    coefficients, and a radius that bounds the distance of the fixed-point
    model's value from the second one, in value LSB.
    """

    def __init__(self, encoded):
        self.exact = encoded.exact
        self.stored = [value / 4096.0 for value in encoded.constants]
        self.entries = [BoundEntry(entry) for entry in encoded.entries]
        self.tau = encoded.filter_set.tau
        self.fraction = [fraction / 65536.0 for _, fraction in encoded.delays]
        self.waves = {}
        zero = (0.0, 0.0, 0.0)
        self.htv = [zero] * 3
        self.hyc = [zero] * 3
        self.hm = [zero] * 3
        self.wu_now = [zero] * 3
        self.wu_next = [zero] * 3
        self.groups = [zero] * 12

    def product(self, index, triple):
        exact, stored, radius = triple
        return (self.exact[index] * exact, self.stored[index] * stored,
                abs(self.stored[index]) * radius)

    def beat(self, step, vp):
        """Return the triples of Ih(n+1) for the beat of step n."""
        inputs = [(float(v), float(v), 0.0) for v in vp]
        p = self.groups

        def add(*triples):
            return tuple(sum(triple[index] for triple in triples) for index in range(3))

        def rounded(triple, radius=ROUND):
            return (triple[0], triple[1], triple[2] + radius)

        def difference(first, second):
            return (first[0] - second[0], first[1] - second[1], first[2] + second[2])

        vm = [rounded(add(self.htv[k], *[self.product(DTV + 3 * k + j, inputs[j])
                                         for j in range(3)])) for k in range(3)]
        am = [rounded(add(self.hyc[k], self.product(DYC + k, vm[k]))) for k in range(3)]
        im = [difference(am[k], self.hm[k]) for k in range(3)]
        waves = [rounded(add(am[k], im[k]), WAVE_ROUND) for k in range(3)]
        hm_next = [rounded(add(p[3 + k], self.product(DH + k, self.wu_next[k]),
                               self.product(EH + k, self.wu_now[k]))) for k in range(3)]

        ih = []
        for i in range(3):
            terms = [p[9 + i]]
            for k in range(3):
                terms.append(self.product(FOLD_K + 3 * i + k, p[k]))
                terms.append(self.product(DTI + 3 * i + k, difference(p[6 + k], hm_next[k])))
                terms.append(self.product(FOLD_GM + 3 * i + k, vm[k]))
                terms.append(self.product(ETI + 3 * i + k, im[k]))
            for j in range(3):
                terms.append(self.product(FOLD_F + 3 * i + j, inputs[j]))
            ih.append(rounded(add(*terms)))

        self.htv = [rounded(add(p[k], *[self.product(ETV + 3 * k + j, inputs[j])
                                        for j in range(3)])) for k in range(3)]
        self.hyc = [rounded(add(p[6 + k], self.product(EYC + k, vm[k]))) for k in range(3)]
        self.hm = hm_next
        self.waves[step] = tuple(waves)
        self.last = {"vm": vm, "am": am, "im": im, "waves": waves, "ih": ih}
        self.run_pass(inputs, vm, im)
        return ih

    def run_pass(self, vp, vm, im):
        exact_sums = [0.0] * 12
        stored_sums = [0.0] * 12
        radii = [ROUND] * 12
        for entry in self.entries:
            u_exact, u_stored, u_radius = filter_input(entry.filter, vp, self.wu_now, vm, im)
            z_exact, z_stored = entry.z
            z_exact = z_exact + entry.b[0] * (u_exact - z_exact)
            z_stored = z_stored + entry.b[1] * (u_stored - z_stored)
            entry.z = (z_exact, z_stored)
            radius = entry.a_size * entry.radius + entry.b_size * u_radius
            if entry.real:
                radius += entry.b_size + FRACTION_ROUND
                contribution_radius = entry.k_size * (radius + 1.0)
            else:
                radius += COMPLEX_ROUND
                contribution_radius = entry.k_size * radius
            entry.radius = radius
            exact_sums[entry.group] += (entry.k[0] * z_exact).real
            stored_sums[entry.group] += (entry.k[1] * z_stored).real
            radii[entry.group] += contribution_radius
        self.groups = list(zip(exact_sums, stored_sums, radii))

    def read_history(self, step, partner_waves):
        """Prepare the delayed wave of step n + 2 from the partner's waves."""
        wu = []
        for k in range(3):
            whole = math.floor(self.tau[k])
            exact = self.tau[k] - whole
            stored = self.fraction[k]
            newer = partner_waves.get(step + 2 - whole, NO_WAVES)[k]
            older = partner_waves.get(step + 1 - whole, NO_WAVES)[k]
            wu.append((newer[0] + exact * (older[0] - newer[0]),
                       newer[1] + stored * (older[1] - newer[1]),
                       (1 - stored) * newer[2] + stored * older[2] + WAVE_ROUND))
        self.wu_now = self.wu_next
        self.wu_next = wu
