#!/usr/bin/env python3
"""Erft-DFE reference model."""

import argparse
import random
import sys
from dataclasses import dataclass

SAMPLES_PER_TILE = 6
TILES = 8
SAMPLES = SAMPLES_PER_TILE * TILES
STATES = 16
IDENTITY = tuple(range(STATES))
LEVELS_RESET = (-96, -32, 32, 96)

LATENCY = 13
ERROR_EDGE = 12
UPDATE_EDGE = 21
CAPTURE_WORDS = 256
BINS = 256


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


def clamp_tap(value, h_min, h_max):
    """H_MIN is taken first, which defines the result when H_MIN > H_MAX."""
    if value < h_min:
        return h_min
    if value > h_max:
        return h_max
    return value


def sgn(value):
    return 1 if value >= 0 else -1


def sgn0(value):
    return (value > 0) - (value < 0)


@dataclass(frozen=True)
class Coefficients:
    h1: int = 0
    h2: int = 0
    levels: tuple = LEVELS_RESET

    @classmethod
    def from_registers(cls, coef_h, coef_l):
        levels = tuple(signed(coef_l >> (8 * k), 8) for k in range(4))
        return cls(signed(coef_h, 8), signed(coef_h >> 8, 8), levels)

    def registers(self):
        coef_h = (self.h1 & 0xFF) | (self.h2 & 0xFF) << 8
        coef_l = 0
        for k, level in enumerate(self.levels):
            coef_l |= (level & 0xFF) << (8 * k)
        return coef_h, coef_l


# Coefficient arithmetic

def scaled_product(tap, level):
    return (tap * level) >> 7


def intersymbol(coef, state):
    return (scaled_product(coef.h1, coef.levels[state >> 2])
            + scaled_product(coef.h2, coef.levels[state & 3]))


def threshold(coef, state, k):
    middle = (coef.levels[k] + coef.levels[k + 1]) >> 1
    return clamp(middle + intersymbol(coef, state), -128, 128)


def decide(sample, coef, state):
    return sum(sample >= threshold(coef, state, k) for k in range(3))


def expected_sample(coef, d, d1, d2):
    return (coef.levels[d] + scaled_product(coef.h1, coef.levels[d1])
            + scaled_product(coef.h2, coef.levels[d2]))


def error(sample, coef, d, d1, d2):
    return sample - expected_sample(coef, d, d1, d2)


def monitor_bin(error_value):
    return (clamp(error_value, -128, 127) & 0xFF) ^ 0x80


# Maps

def sample_map(sample, coef):
    return tuple(decide(sample, coef, s) for s in range(STATES))


def transition_map(sample, coef):
    decisions = sample_map(sample, coef)
    return tuple((decisions[s] << 2) | (s >> 2) for s in range(STATES))


def compose(later, earlier):
    return tuple(later[earlier[s]] for s in range(STATES))


def compose_swapped(later, earlier):
    return compose(earlier, later)


def pack(entries, width):
    value = 0
    for s, entry in enumerate(entries):
        value |= entry << (width * s)
    return value


# Serial reference

def serial_word(samples, coef, state):
    decisions = []
    for sample in samples:
        d = decide(sample, coef, state)
        decisions.append(d)
        state = (d << 2) | (state >> 2)
    return decisions, state


# Unrolled computation as the pipeline does it

def tile_prefixes(transitions, order):
    prefixes = [transitions[0]]
    for transition in transitions[1:]:
        prefixes.append(order(transition, prefixes[-1]))
    return prefixes


def word_prefix_tree(tile_maps, order):
    """Inclusive prefixes over the tile maps with spans 2, 4 and 8."""
    level = list(tile_maps)
    span = 1
    while span < len(level):
        level = [level[t] if t < span else order(level[t], level[t - span])
                 for t in range(len(level))]
        span *= 2
    return level


def unrolled_word(samples, coef, state, order=compose):
    transitions = [transition_map(sample, coef) for sample in samples]
    prefixes = []
    tile_maps = []
    for t in range(TILES):
        q = tile_prefixes(transitions[SAMPLES_PER_TILE * t:SAMPLES_PER_TILE * (t + 1)], order)
        prefixes.append(q)
        tile_maps.append(q[-1])

    inclusive = word_prefix_tree(tile_maps, order)
    exclusive = [IDENTITY] + inclusive[:-1]
    word_map = inclusive[-1]

    decisions = []
    for t in range(TILES):
        tile_state = exclusive[t][state]
        decisions += [q[tile_state] >> 2 for q in prefixes[t]]
    return decisions, word_map[state]


def linear_word_map(samples, coef, order=compose):
    word_map = IDENTITY
    for sample in samples:
        word_map = order(transition_map(sample, coef), word_map)
    return word_map


def decisions_value(decisions):
    return pack(decisions, 2)


def samples_value(samples):
    return pack([sample & 0xFF for sample in samples], 8)


# Adaptation

@dataclass(frozen=True)
class AdaptSettings:
    epoch_log2: int = 8
    step_h: int = 1
    step_l: int = 1
    h_min: int = -128
    h_max: int = 127

    def epoch_words(self):
        return 1 << clamp(self.epoch_log2, 4, 12)


def held_levels(old, new):
    """Level k takes L'_k only above both values of level k - 1 and below both
    values of level k + 1."""
    taken = []
    for k in range(4):
        above = k == 0 or new[k] > max(old[k - 1], new[k - 1])
        below = k == 3 or new[k] < min(old[k + 1], new[k + 1])
        taken.append(new[k] if above and below else old[k])
    return tuple(taken)


def adapt(coef, sums, settings):
    """One epoch's step. Returns the new set and whether the four stepped
    levels were strictly ordered, so that all of them were taken."""
    h1 = clamp_tap(coef.h1 + settings.step_h * sgn0(sums["h1"]), settings.h_min, settings.h_max)
    h2 = clamp_tap(coef.h2 + settings.step_h * sgn0(sums["h2"]), settings.h_min, settings.h_max)
    levels = tuple(clamp(coef.levels[k] + settings.step_l * sgn0(sums["level"][k]), -128, 127)
                   for k in range(4))
    ordered = all(levels[k] < levels[k + 1] for k in range(3))
    if not ordered:
        levels = held_levels(coef.levels, levels)
    return Coefficients(h1, h2, levels), ordered


def empty_sums():
    return {"h1": 0, "h2": 0, "level": [0, 0, 0, 0]}


# Cycle-level model of the macro

@dataclass
class Update:
    last_edge: int
    load_edge: int
    coef: Coefficients
    levels_applied: bool


@dataclass
class MacroResult:
    outputs: dict
    decisions: list
    updates: list
    final_coef: Coefficients
    histogram: list
    capture: list


class Macro:
    """Outputs of erft_dfe for a per-cycle input, with ffe driven in cycle c
    sampled at edge c + 1 and its decisions driven in cycle c + 12."""

    def __init__(self, coef=Coefficients(), adapting=False, settings=AdaptSettings(),
                 monitor_sample=None, capture=False, state=0, order=compose):
        self.coef = coef
        self.adapting = adapting
        self.settings = settings
        self.monitor_sample = monitor_sample
        self.capture = capture
        self.state = state
        self.order = order

    def run(self, cycles, start_cycle=0):
        updates = []
        master = self.coef
        sums = empty_sums()
        epoch_count = 0
        state = self.state
        outputs = {}
        all_decisions = []
        histogram = [[0] * 4 for _ in range(BINS)]
        captured = []

        def held_before(edge):
            current = self.coef
            for update in updates:
                if update.load_edge < edge:
                    current = update.coef
            return current

        for offset, (valid, samples) in enumerate(cycles):
            if not valid:
                continue
            cycle = start_cycle + offset
            edge = cycle + 1
            slice_coef = held_before(edge + 2)
            error_coef = held_before(edge + ERROR_EDGE)

            previous = [state >> 2, state & 3]
            decisions, state = unrolled_word(samples, slice_coef, state, self.order)
            outputs[cycle + LATENCY] = decisions
            all_decisions.append(decisions)

            if self.capture and len(captured) < CAPTURE_WORDS:
                captured.append(samples)

            chain = [previous[1], previous[0]] + decisions
            errors = []
            for n, sample in enumerate(samples):
                d, d1, d2 = chain[n + 2], chain[n + 1], chain[n]
                e = error(sample, error_coef, d, d1, d2)
                errors.append(e)
                if self.adapting:
                    sums["h1"] += sgn(e) * sgn(error_coef.levels[d1])
                    sums["h2"] += sgn(e) * sgn(error_coef.levels[d2])
                    sums["level"][d] += sgn(e)

            if self.monitor_sample is not None and self.monitor_sample < SAMPLES:
                n = self.monitor_sample
                # Both banks together; no run comes near a counter's saturation
                histogram[monitor_bin(errors[n])][decisions[n]] += 1

            if self.adapting:
                epoch_count += 1
                if epoch_count == self.settings.epoch_words():
                    master, applied = adapt(master, sums, self.settings)
                    updates.append(Update(edge, edge + UPDATE_EDGE, master, applied))
                    sums = empty_sums()
                    epoch_count = 0

        self.state = state
        return MacroResult(outputs, all_decisions, updates, master, histogram, captured)


# Self-test

def random_coefficients(rng):
    if rng.random() < 0.5:
        levels = tuple(sorted(rng.sample(range(-128, 128), 4)))
    else:
        levels = tuple(rng.randrange(-128, 128) for _ in range(4))
    return Coefficients(rng.randrange(-128, 128), rng.randrange(-128, 128), levels)


def random_word(rng):
    return [rng.randrange(-128, 128) for _ in range(SAMPLES)]


def self_test(words, seed, order):
    rng = random.Random(seed)
    failures = 0

    for _ in range(words):
        coef = random_coefficients(rng)
        state = rng.randrange(STATES)
        samples = random_word(rng)
        serial, serial_state = serial_word(samples, coef, state)
        unrolled, unrolled_state = unrolled_word(samples, coef, state, order)
        if serial != unrolled or serial_state != unrolled_state:
            failures += 1
        if linear_word_map(samples, coef, order)[state] != serial_state:
            failures += 1

    # Threshold range and the clamp
    for _ in range(words):
        coef = random_coefficients(rng)
        for s in range(STATES):
            for k in range(3):
                if not -128 <= threshold(coef, s, k) <= 128:
                    failures += 1

    # Stream through the cycle model, with gaps, against the serial reference
    coef = Coefficients(rng.randrange(-40, 40), rng.randrange(-20, 20))
    cycles = [(rng.random() < 0.7, random_word(rng)) for _ in range(words)]
    result = Macro(coef=coef, order=order).run(cycles)
    state = 0
    for offset, (valid, samples) in enumerate(cycles):
        if not valid:
            if offset + LATENCY in result.outputs:
                failures += 1
            continue
        expected, state = serial_word(samples, coef, state)
        if result.outputs.get(offset + LATENCY) != expected:
            failures += 1

    return failures


# Steps with the expected taps, from the rule that H_MIN is taken first:
# tap, sign of the sum, STEP_H, H_MIN, H_MAX, stepped tap
TAP_STEPS = (
    (0, 0, 3, 12, -12, 12),
    (12, 0, 3, 12, -12, -12),
    (-12, 1, 3, 12, -12, 12),
    (20, -1, 3, 12, -12, -12),
    (50, 0, 1, -10, 40, 40),
    (-50, 0, 1, -10, 40, -10),
    (39, 1, 2, -10, 40, 40),
    (5, -1, 2, -10, 40, 3),
    (-128, -1, 15, -128, 127, -128),
    (127, 1, 15, -128, 127, 127),
)


def adapt_self_test(seed):
    """Returns the count of wrong steps and the count checked."""
    failures = 0
    checks = 0
    for tap, sign, step, h_min, h_max, expected in TAP_STEPS:
        settings = AdaptSettings(step_h=step, step_l=0, h_min=h_min, h_max=h_max)
        sums = {"h1": 5 * sign, "h2": 9 * sign, "level": [0, 0, 0, 0]}
        coef, _ = adapt(Coefficients(tap, tap), sums, settings)
        checks += 1
        if coef.h1 != expected or coef.h2 != expected:
            failures += 1

    # Levels 2 and 3 collide and keep their values, levels 0 and 1 still step
    coef, ordered = adapt(Coefficients(0, 0, (-96, -32, 30, 31)),
                          {"h1": 1, "h2": -1, "level": [-1, 1, 1, -1]}, AdaptSettings(step_l=2))
    checks += 1
    if ordered or coef.levels != (-98, -30, 30, 31) or (coef.h1, coef.h2) != (1, -1):
        failures += 1

    # Levels 2 and 3 collide, and level 1 is held back too because its
    # stepped value lies above the old L2
    coef, _ = adapt(Coefficients(0, 0, (0, 10, 20, 30)),
                    {"h1": 0, "h2": 0, "level": [-1, 1, 1, -1]}, AdaptSettings(step_l=15))
    checks += 1
    if coef.levels != (-15, 10, 20, 30):
        failures += 1

    # Strictly ordered levels stay strictly ordered, and a level keeps its
    # value only when the stepped set is not strictly ordered
    rng = random.Random(seed)
    for _ in range(2000):
        levels = tuple(sorted(rng.sample(range(-128, 128), 4)))
        sums = {"h1": 0, "h2": 0, "level": [rng.choice((-3, 0, 3)) for _ in range(4)]}
        settings = AdaptSettings(step_l=rng.randrange(16))
        stepped = tuple(clamp(levels[k] + settings.step_l * sgn0(sums["level"][k]), -128, 127)
                        for k in range(4))
        coef, ordered = adapt(Coefficients(0, 0, levels), sums, settings)
        checks += 1
        if any(coef.levels[k] >= coef.levels[k + 1] for k in range(3)):
            failures += 1
        elif any(new not in (old, step) for new, old, step in zip(coef.levels, levels, stepped)):
            failures += 1
        elif ordered != (coef.levels == stepped and all(stepped[k] < stepped[k + 1] for k in range(3))):
            failures += 1

    # Words at -100, 121 and 127 against levels -20, -10, 120 and 125. The
    # stepped L2 and L3 both clamp to 127 in every epoch, and L0 still steps
    # down to the data and then dithers about it, one update behind.
    settings = AdaptSettings(epoch_log2=4, step_h=0, step_l=8)
    word = [(-100, 121, 127)[n % 3] for n in range(SAMPLES)]
    cycles = [(True, word)] * (25 * settings.epoch_words())
    result = Macro(coef=Coefficients(0, 0, (-20, -10, 120, 125)), adapting=True,
                   settings=settings).run(cycles)
    for epoch, update in enumerate(result.updates, 1):
        checks += 1
        if epoch <= 10:
            expected = update.coef.levels[0] == -20 - 8 * epoch
        else:
            expected = abs(update.coef.levels[0] + 100) <= 16
        if not expected or update.coef.levels[1:] != (-10, 120, 125):
            failures += 1
    checks += 1
    if len(result.updates) != 25:
        failures += 1
    return failures, checks


def main():
    parser = argparse.ArgumentParser(description="Erft-DFE reference model")
    parser.add_argument("--self-test", action="store_true",
                        help="check the unrolled computation against the serial reference, "
                             "and the adaptation step")
    parser.add_argument("--swap-order", action="store_true",
                        help="compose maps in the wrong order, which the self-test must catch")
    parser.add_argument("--words", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if not args.self_test:
        parser.print_help()
        return 0

    order = compose_swapped if args.swap_order else compose
    failures = self_test(args.words, args.seed, order)
    if failures:
        print(f"SELF-TEST FAIL: {failures} mismatches between the serial and unrolled results")
        return 1
    failures, checks = adapt_self_test(args.seed)
    if failures:
        print(f"SELF-TEST FAIL: {failures} of {checks} adaptation steps wrong")
        return 1
    print(f"SELF-TEST PASS: {args.words} random words, serial and unrolled agree, "
          f"and {checks} adaptation steps are right")
    return 0


if __name__ == "__main__":
    sys.exit(main())
