#!/usr/bin/env python3

import argparse
import math
import random
from fractions import Fraction

ONE = 1 << 24                          # one UI in phase units
PRBS_TAPS = {
    7: (7, 6), 9: (9, 5), 11: (11, 9), 13: (13, 12, 2, 1),
    15: (15, 14), 20: (20, 3), 23: (23, 18), 31: (31, 28),
}
PRBS_ORDERS = [7, 9, 11, 13, 15, 20, 23, 31]
RJ_POLYNOMIALS = [(17, 14), (23, 18), (25, 22), (29, 27)]

RESET_CONFIG = {
    "prbs": 0, "prbs_order": 0, "step": 0x4000000, "levels": 0x6020E0A0,
    "jitter_enable": 0, "sj_frequency": 0, "sj_amplitude": 0,
    "rj_amplitude": 0, "buj_amplitude": 0, "buj_filter": 4, "ssc_rate": 0,
    "ssc_depth": 0, "prbs_seed": 0x7FFFFFFF,
}
CONFIG_FIELDS = list(RESET_CONFIG)


# TABLES

def round_away(value):
    if value >= 0:
        return math.floor(value + Fraction(1, 2))
    return -math.floor(-value + Fraction(1, 2))


def lagrange_matrix(order):
    """Rows k: coefficient of mu^k, columns i: tap at node T + i, scaled by 256."""
    nodes = [i - order // 2 for i in range(order + 1)]
    matrix = [[0] * (order + 1) for _ in range(order + 1)]
    for column, node in enumerate(nodes):
        polynomial = [Fraction(1)]
        denominator = Fraction(1)
        for other in nodes:
            if other == node:
                continue
            product = [Fraction(0)] * (len(polynomial) + 1)
            for power, coefficient in enumerate(polynomial):
                product[power + 1] += coefficient
                product[power] -= coefficient * other
            polynomial = product
            denominator *= node - other
        for row in range(order + 1):
            matrix[row][column] = round_away(256 * polynomial[row] / denominator)
    return matrix


QUARTER_WAVE = [math.floor(4095 * math.sin(math.pi / 2 * (i + 0.5) / 64) + 0.5) for i in range(64)]


def sine_wave(phase):
    quadrant, index = (phase >> 22) & 3, (phase >> 16) & 63
    if quadrant == 0:
        return QUARTER_WAVE[index]
    if quadrant == 1:
        return QUARTER_WAVE[63 - index]
    if quadrant == 2:
        return -QUARTER_WAVE[index]
    return -QUARTER_WAVE[63 - index]


class BitSequence:
    """Bits of a Fibonacci LFSR as a recurrence: b[t] = xor of b[t - e] over
    the polynomial's exponents, with the seed standing for b[-1 - i]."""

    def __init__(self, exponents, seed):
        self.length = exponents[0]
        self.exponents = exponents
        self.history = [(seed >> i) & 1 for i in reversed(range(self.length))]

    def next(self):
        value = 0
        for exponent in self.exponents:
            value ^= self.history[-exponent]
        self.history.append(value)
        if len(self.history) > 4 * self.length:
            del self.history[:-self.length]
        return value


def signed_byte(value):
    return value - 256 if value >= 128 else value


# LANE

class Lane:

    def __init__(self, order):
        self.order = order
        self.first_offset = -(order // 2)
        self.matrix = lagrange_matrix(order)
        self.running = False

    def levels(self):
        packed = self.config["levels"]
        return [signed_byte((packed >> (8 * v)) & 255) for v in range(4)]

    def enabled(self, source):
        return (self.config["jitter_enable"] >> source) & 1

    def restart(self, source):
        if source == 0:
            self.sj_phase = 0
        elif source == 1:
            self.rj = [BitSequence((n, m), (1 << n) - 1) for n, m in RJ_POLYNOMIALS]
        elif source == 2:
            self.buj_bits = BitSequence((11, 9), 0x7FF)
            self.buj_level = 0
        else:
            self.ssc_phase = 0

    def start(self, config, pattern):
        self.config = dict(config)
        self.running = True
        self.phase = 0
        self.slip = 0
        self.slips = 0
        self.clamp = False
        self.cycle = 0
        self.granted = 0
        for source in range(4):
            self.restart(source)
        self.prbs = config["prbs"]
        self.pattern = list(pattern)
        if self.prbs:
            length = PRBS_ORDERS[config["prbs_order"]]
            seed = config["prbs_seed"] & ((1 << length) - 1) or (1 << length) - 1
            self.prbs_bits = BitSequence(PRBS_TAPS[length], seed)
            self.prbs_symbols = []

    def set_config(self, config):
        for source in range(4):
            if (config["jitter_enable"] >> source) & 1 and not self.enabled(source):
                self.restart(source)
        self.config = dict(config)

    def symbol(self, index):
        if not self.prbs:
            return self.pattern[index % len(self.pattern)]
        while len(self.prbs_symbols) <= index:
            first = self.prbs_bits.next()
            second = self.prbs_bits.next()
            self.prbs_symbols.append({(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}[(first, second)])
        return self.prbs_symbols[index]

    def marked(self, group):
        if self.prbs:
            return group == 0
        length = len(self.pattern)
        return any((4 * group + i) % length == 0 for i in range(4))

    def spread(self, depth_fraction):
        return (self.config["step"] * ((depth_fraction * self.config["ssc_depth"]) >> 12)) >> 16

    def displacement(self):
        total = 0
        if self.enabled(0):
            total += (sine_wave(self.sj_phase) * self.config["sj_amplitude"]) >> 6
            self.sj_phase = (self.sj_phase + self.config["sj_frequency"]) % (1 << 24)
        if self.enabled(1):
            summed = 0
            for generator in self.rj:
                byte = 0
                for _ in range(8):
                    byte = ((byte << 1) | generator.next()) & 255
                summed += signed_byte(byte)
            total += (summed * self.config["rj_amplitude"]) >> 3
        if self.enabled(2):
            total += (self.buj_level * self.config["buj_amplitude"]) >> 9
            target = 32767 if self.buj_bits.next() else -32768
            self.buj_level += (target - self.buj_level) >> self.config["buj_filter"]
        return total

    def next_cycle(self):
        """Returns (samples, marker, known mask) of the next sample cycle."""
        if not self.running:
            return [0] * 8, 0, 0
        order = self.order
        step = self.config["step"]

        spread = 0
        if self.enabled(3):
            ramp = (self.ssc_phase >> 8) & 4095
            triangle = 4095 - ramp if (self.ssc_phase >> 20) & 1 else ramp
            spread = self.spread(triangle)
            self.ssc_phase = (self.ssc_phase + self.config["ssc_rate"]) % (1 << 21)
        effective = step - spread
        lowest = step - (self.spread(4095) if self.enabled(3) else 0)
        forward = math.floor(Fraction(71, 8) * Fraction(lowest, ONE)) - 1
        backward = 63 - forward
        pointer = self.phase // ONE

        displacement = self.displacement()
        positions = [self.phase + (j * effective) // 8 + displacement * 256 for j in range(8)]
        bases = [position // ONE + self.slip for position in positions]
        fractions = [(position // 65536) % 256 for position in positions]

        marker = 0
        low = bases[0] + self.first_offset
        high = bases[7] + self.first_offset + order
        move = 0
        if high > pointer + forward:
            move = -1
        elif low < pointer - backward:
            move = 1
        if move:
            self.slip += move
            self.slips = min(self.slips + 1, 65535)
            marker |= 2
        low += move
        high += move
        excess = 0
        if high > pointer + forward:
            excess = pointer + forward - high
        elif low < pointer - backward:
            excess = pointer - backward - low
        if excess:
            self.clamp = True
        bases = [base + move + excess for base in bases]

        if Fraction(self.phase) + Fraction(7 * effective, 8) >= 4 * self.granted * ONE:
            if self.marked(self.granted):
                marker |= 1
            self.granted += 1

        levels = self.levels()
        samples = []
        known = 0
        for j in range(8):
            first = bases[j] + self.first_offset
            if first < 0:
                samples.append(0)
                continue
            known |= 1 << j
            taps = [levels[self.symbol(first + i)] for i in range(order + 1)]
            branches = [sum(self.matrix[k][i] * taps[i] for i in range(order + 1)) for k in range(order + 1)]
            mu = fractions[j]
            power = mu
            accumulator = branches[0]
            for k in range(1, order + 1):
                accumulator += (branches[k] * power) >> 8
                power = (power * mu) >> 8
            samples.append(max(-128, min(127, (accumulator + 128) >> 8)))

        self.phase += effective
        self.cycle += 1
        return samples, marker, known


# RANDOM CASES

def random_config(generator, order):
    config = dict(RESET_CONFIG)
    lowest = 0x0A00000 if order == 5 else 0x0800000
    choice = generator.random()
    if choice < 0.4:
        config["step"] = generator.choice([0x4000000, 0x2000000, 0x1000000, 0x0800000 if order < 5 else 0x0A00000])
    else:
        config["step"] = generator.randint(lowest, 0x4000000)
    config["levels"] = generator.getrandbits(32)
    config["jitter_enable"] = generator.getrandbits(4)
    config["sj_frequency"] = generator.choice([generator.getrandbits(24), generator.getrandbits(14), 0x400000])
    config["sj_amplitude"] = generator.choice([generator.getrandbits(16), generator.getrandbits(14), generator.getrandbits(11)])
    config["rj_amplitude"] = generator.choice([generator.getrandbits(16), generator.getrandbits(12)])
    config["buj_amplitude"] = generator.choice([generator.getrandbits(16), generator.getrandbits(13)])
    config["buj_filter"] = generator.randint(1, 7)
    config["ssc_rate"] = generator.getrandbits(16)
    config["ssc_depth"] = generator.getrandbits(12)
    config["prbs"] = int(generator.random() < 0.35)
    config["prbs_order"] = generator.getrandbits(3)
    config["prbs_seed"] = generator.choice([generator.getrandbits(31), 0, 0x7FFFFFFF])
    return config


def config_line(keyword, config):
    return keyword + " " + " ".join(format(config[field], "x") for field in CONFIG_FIELDS)


def write_vectors(path, seed, cases, cycles):
    generator = random.Random(seed)
    lines = []
    for _ in range(cases):
        order = generator.randint(2, 5)
        config = random_config(generator, order)
        length = generator.choice([generator.randint(4, 40), generator.randint(4, 8192), 8192])
        pattern = [generator.getrandbits(2) for _ in range(length)]
        lane = Lane(order)
        lane.start(config, pattern)
        lines.append(f"case {order} {cycles} {length}")
        words = [0] * ((length + 31) // 32)
        for position, symbol in enumerate(pattern):
            words[position // 32] |= symbol << (2 * (position % 32))
        lines.append("pattern " + " ".join(format(word, "016x") for word in words))
        lines.append(config_line("start", config))
        for cycle in range(cycles):
            if cycle and generator.random() < 0.001:
                config = random_config(generator, order)
                lane.start(config, pattern)
                lines.append(config_line("start", config))
            elif cycle and generator.random() < 0.004:
                config = dict(config)
                config["jitter_enable"] ^= 1 << generator.randint(0, 3)
                if generator.random() < 0.3:
                    config["sj_amplitude"] = generator.getrandbits(16)
                lane.set_config(config)
                lines.append(config_line("set", config))
            samples, marker, known = lane.next_cycle()
            data = 0
            for j, sample in enumerate(samples):
                data |= (sample & 255) << (8 * j)
            lines.append(f"cycle {data:016x} {marker:x} {known:02x} {lane.slips:x} {int(lane.clamp)}")
    lines.append("end")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write random lane cases with their expected DAC samples.")
    parser.add_argument("--vectors", required=True, help="output file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=2000)
    arguments = parser.parse_args()
    write_vectors(arguments.vectors, arguments.seed, arguments.cases, arguments.cycles)


if __name__ == "__main__":
    main()
