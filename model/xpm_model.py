#!/usr/bin/env python3
# ============================================================================
# xpm_model.py  Bit-exact reference model of the XPM tracker
# ============================================================================

import argparse
import cmath
import functools
import math
import random
import sys
from collections import deque
from dataclasses import dataclass

# ============================================================================
# Constants
# ============================================================================

LANES            = 16
PARTITIONS       = 8
LOOP_LATENCY     = 21
UPDATE_EDGE      = 12
OUTPUT_LAG       = 4
ANGLE_MASK       = 0xFFFF
FREQUENCY_WIDTH  = 24
FREQUENCY_SHIFT  = 4
COUNT_MASK       = 0xFFFF

CTRL_RESET       = 0x00000020
STEP_RESET       = 0x10101010
SLICER_RESET     = 0x00000040
CTRL_CLEAR       = 1 << 16

BLOCK_LENGTHS    = {0: 4, 1: 8, 2: 16, 3: 16}
LEVEL_COUNTS     = {0: 2, 1: 4, 2: 8, 3: 8}
QPSK             = 0
QAM16            = 1
QAM64            = 2

# ============================================================================
# Fixed-point arithmetic
# ============================================================================


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def angle_radians(code):
    return math.pi * to_signed(code, 16) / 16384


def angle_code(radians):
    return math.floor(radians * 16384 / math.pi + 0.5) & ANGLE_MASK

# ============================================================================
# Sine, cosine and matrix
# ============================================================================

# Round half up, as every other rounding of the block. No entry lies within
# 1e-3 of a tie, so the choice of tie rule does not change the table.
SINE_TABLE = tuple(math.floor(16384 * math.sin(math.pi * index / 128) + 0.5)
                   for index in range(65))


def sine_cosine(code):
    quadrant = (code >> 14) & 3
    index = (code >> 8) & 63
    fraction = code & 255
    table = SINE_TABLE

    sine = table[index] + (((table[index + 1] - table[index]) * fraction) >> 8)
    cosine = table[64 - index] - (((table[64 - index] - table[63 - index]) * fraction) >> 8)
    sine = rnd(sine, 4)
    cosine = rnd(cosine, 4)

    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def phase_turn(code, re, im):
    # (cos - j sin) of the half angle given by code, times re + j im
    cosine, sine = sine_cosine(code & ANGLE_MASK)
    return rnd(cosine * re + sine * im, 10), rnd(cosine * im - sine * re, 10)


@functools.lru_cache(maxsize=8192)
def matrix_set(angles):
    # J = R2 R3 R1 gives a = e^(-j theta1/2) alpha and b = e^(+j theta1/2) beta.
    # The estimation matrix R0 J turns both by e^(-j theta0/2), and its Y row
    # is built from the pair turned by e^(+j theta0/2).
    code1, code2, code3 = (code & ANGLE_MASK for code in angles[:3])
    code0 = angles[3] & ANGLE_MASK if len(angles) > 3 else 0
    (c2, s2), (c3, s3) = sine_cosine(code2), sine_cosine(code3)

    alpha = (rnd(c2 * c3, 10), rnd(-s2 * s3, 10))
    beta = (rnd(-c2 * s3, 10), rnd(-s2 * c3, 10))

    output = phase_turn(code1, *alpha) + phase_turn(-code1, *beta)
    estimation_x = phase_turn(code1 + code0, *alpha) + phase_turn(code0 - code1, *beta)
    estimation_y = phase_turn(code1 - code0, *alpha) + phase_turn(-code1 - code0, *beta)
    return output, estimation_x, estimation_y


def jones_matrix(angles):
    return matrix_set(tuple(angles))[0]


def matrix_word(matrix):
    word = 0
    for position, value in enumerate(matrix):
        word |= (value & 0xFFF) << (12 * position)
    return word


def broadcast_word(matrices):
    output, estimation_x, estimation_y = matrices
    return matrix_word(output + estimation_x + estimation_y)

# ============================================================================
# Rotation, slicer and gradient
# ============================================================================


def rotate(symbol, matrix, shift, width, row_y=None):
    xr, xi, yr, yi = symbol
    ar, ai, br, bi = matrix
    cr, ci, dr, di = matrix if row_y is None else row_y
    return (sat(rnd(ar * xr - ai * xi + br * yr - bi * yi, shift), width),
            sat(rnd(ar * xi + ai * xr + br * yi + bi * yr, shift), width),
            sat(rnd(-dr * xr - di * xi + cr * yr + ci * yi, shift), width),
            sat(rnd(di * xr - dr * xi + cr * yi - ci * yr, shift), width))


@functools.lru_cache(maxsize=64)
def slicer_thresholds(constellation, scale):
    half = LEVEL_COUNTS[constellation] // 2
    return tuple(2 * scale * step for step in range(1 - half, half))


def decide(value, thresholds, scale):
    count = 0
    for threshold in thresholds:
        if value >= threshold:
            count += 1
    return (2 * count - len(thresholds)) * scale


def symbol_gradient(estimate, thresholds, scale):
    yxr, yxi, yyr, yyi = estimate
    exr = yxr - decide(yxr, thresholds, scale)
    exi = yxi - decide(yxi, thresholds, scale)
    eyr = yyr - decide(yyr, thresholds, scale)
    eyi = yyi - decide(yyi, thresholds, scale)

    phase_x = fourth_power_im(yxr, yxi)
    phase_y = fourth_power_im(yyr, yyi)
    g1 = (exr * yxi - exi * yxr) - (eyr * yyi - eyi * yyr) + ((phase_x - phase_y) >> 8)
    g2 = (exr * yyi - exi * yyr) + (eyr * yxi - eyi * yxr)
    g3 = (eyr * yxr + eyi * yxi) - (exr * yyr + exi * yyi)
    g0 = (phase_x + phase_y) >> 8
    return g1, g2, g3, g0


def fourth_power_im(real, imag):
    # Im(y^4) / 4096, with both factors truncated by 32
    product = (real * imag) >> 5
    difference = ((real + imag) * (real - imag)) >> 5
    return product * difference

# ============================================================================
# Symbol bus
# ============================================================================


def pack_symbols(symbols):
    data = 0
    for lane, symbol in enumerate(symbols):
        for part, value in enumerate(symbol):
            data |= (value & 0xFF) << (32 * lane + 8 * part)
    return data


def unpack_symbols(data):
    return [tuple(to_signed(data >> (32 * lane + 8 * part), 8) for part in range(4))
            for lane in range(LANES)]

# ============================================================================
# Tracker
# ============================================================================


@dataclass
class PortInputs:
    sym_in_data:  object = 0
    sym_in_valid: int = 0
    sym_in_start: int = 0
    sb_hold:      int = 0
    sb_clear:     int = 0


@dataclass
class PortOutputs:
    sym_out_data:  int = 0
    sym_out_valid: int = 0
    sym_out_start: int = 0


class Tracker:

    def __init__(self, loop_latency=LOOP_LATENCY, est_lanes=1, angles=(0, 0, 0, 0), counts=(0, 0)):
        if loop_latency <= UPDATE_EDGE:
            raise ValueError(f"loop latency {loop_latency} must exceed {UPDATE_EDGE}")
        if est_lanes not in (1, 2):
            raise ValueError(f"est_lanes {est_lanes} must be 1 or 2")
        self.loop_latency = loop_latency
        self.est_lanes = est_lanes
        self.cycle = 0

        # Angles, counts and coefficient copies
        self.angles = [code & ANGLE_MASK for code in tuple(angles) + (0,) * (4 - len(angles))]
        self.frequency = 0
        self.update_count = counts[0] & COUNT_MASK
        self.dropped_count = counts[1] & COUNT_MASK
        matrix = matrix_set(tuple(self.angles))
        self.matrix_pipe = deque([matrix] * (loop_latency - UPDATE_EDGE))
        self.coefficient_history = deque([matrix] * OUTPUT_LAG)
        self.pending_updates = {}
        self.hold_captured = 0
        self.clear_captured = 0
        self.clear_requested = False

        # Registers
        self.ctrl = CTRL_RESET
        self.step_word = STEP_RESET
        self.slicer_word = SLICER_RESET
        self.restart()

    # ------------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------------

    @property
    def enable(self):
        return self.ctrl & 1

    @property
    def block_length(self):
        return BLOCK_LENGTHS[(self.ctrl >> 4) & 3]

    @property
    def constellation(self):
        return (self.ctrl >> 8) & 3

    @property
    def steps(self):
        return tuple((self.step_word >> (8 * k)) & 0xFF for k in range(4))

    @property
    def slicer_scale(self):
        return self.slicer_word & 0xFF

    @property
    def io_latency(self):
        return self.block_length + self.loop_latency + 3

    @property
    def status(self):
        return (self.dropped_count << 16) | self.update_count

    def write_registers(self, ctrl=None, step=None, slicer=None):
        old_block_length = self.block_length
        if ctrl is not None:
            if ctrl & CTRL_CLEAR:
                self.clear_requested = True
            self.ctrl = ctrl & 0x00000331
        if step is not None:
            self.step_word = step & 0xFFFFFFFF
        if slicer is not None:
            self.slicer_word = slicer & 0xFF
        if self.block_length != old_block_length:
            self.restart()

    def register_reset(self):
        self.write_registers(CTRL_RESET, STEP_RESET, SLICER_RESET)

    def restart(self):
        # f counts angle codes per block, so a new block length clears it
        self.frequency = 0
        self.delay_line = deque([(0, 0, None)] * self.io_latency)
        self.framed = False
        self.block_position = 0
        self.block_sums = [[0, 0, 0, 0] for _ in range(PARTITIONS)]

    # ------------------------------------------------------------------------
    # One dsp_clk cycle
    # ------------------------------------------------------------------------

    def step(self, inputs=None, **fields):
        if inputs is None:
            inputs = PortInputs(**fields)
        elif isinstance(inputs, dict):
            inputs = PortInputs(**inputs)
        symbols = inputs.sym_in_data
        if isinstance(symbols, int):
            symbols = unpack_symbols(symbols)
        valid = 1 if inputs.sym_in_valid else 0
        start = 1 if valid and inputs.sym_in_start else 0
        edge = self.cycle

        # Output register
        out_valid, out_start, out_symbols = self.delay_line.popleft()
        outputs = PortOutputs(0, out_valid, out_start)
        if out_valid:
            coefficients = self.coefficient_history[0][0]
            outputs.sym_out_data = pack_symbols(rotate(symbol, coefficients, 10, 8)
                                                for symbol in out_symbols)

        # Angle registers
        total = self.pending_updates.pop(edge, None)
        if self.clear_captured or self.clear_requested:
            self.angles = [0, 0, 0, 0]
            self.frequency = 0
        elif total is not None and self.enable and not self.hold_captured:
            for k, step_size in enumerate(self.steps):
                delta = sat(rnd(step_size * total[k], 9), 15)
                self.angles[k] = (self.angles[k] - delta) & ANGLE_MASK

            # Carrier frequency term of the common phase
            self.angles[3] = (self.angles[3] + (self.frequency >> 8)) & ANGLE_MASK
            self.frequency = sat(self.frequency - (delta << FREQUENCY_SHIFT), FREQUENCY_WIDTH)
            self.update_count = (self.update_count + 1) & COUNT_MASK
        self.clear_requested = False

        # Matrix pipeline to the coefficient copies
        self.matrix_pipe.append(matrix_set(tuple(self.angles)))
        coefficients = self.matrix_pipe.popleft()
        self.coefficient_history.append(coefficients)
        self.coefficient_history.popleft()

        # Framing and estimation
        if valid:
            self.estimate(symbols, start, coefficients, edge)
        elif self.framed and self.block_position:
            self.drop()

        self.delay_line.append((valid, start, symbols if valid else None))
        self.hold_captured = 1 if inputs.sb_hold else 0
        self.clear_captured = 1 if inputs.sb_clear else 0
        self.cycle += 1
        return outputs

    def drop(self):
        self.dropped_count = (self.dropped_count + 1) & COUNT_MASK
        self.framed = False
        self.block_position = 0
        self.block_sums = [[0, 0, 0, 0] for _ in range(PARTITIONS)]

    def estimate(self, symbols, start, coefficients, edge):
        if start:
            if self.block_position:
                self.drop()
            self.framed = True
        if not self.framed:
            return

        scale = self.slicer_scale
        thresholds = slicer_thresholds(self.constellation, scale)
        for partition in range(PARTITIONS):
            sums = self.block_sums[partition]
            for lane in range(2 * partition, 2 * partition + self.est_lanes):
                _, estimation_x, estimation_y = coefficients
                estimate = rotate(symbols[lane], estimation_x, 8, 10, estimation_y)
                for k, value in enumerate(symbol_gradient(estimate, thresholds, scale)):
                    sums[k] += value

        self.block_position += 1
        if self.block_position < self.block_length:
            return
        partials = [[sat(value >> 8, 16) for value in sums] for sums in self.block_sums]
        total = tuple(sum(partial[k] for partial in partials) for k in range(4))
        self.pending_updates[edge + UPDATE_EDGE] = total
        self.block_position = 0
        self.block_sums = [[0, 0, 0, 0] for _ in range(PARTITIONS)]

# ============================================================================
# Test signals
# ============================================================================


WORKLOAD_CHANNEL   = ((0.6, 1400, 0.4), (0.5, 1100, 1.9), (0.5, 1700, 3.3))
WORKLOAD_REGISTERS = (0x00000121, 0x30100E0F, 108)
WORKLOAD_CARRIER   = (30.0, 0.2e6, 30e3)
WORKLOAD_AMPLITUDE = 27
WORKLOAD_SNR_DB    = 20
WORKLOAD_SEED      = 101
WORKLOAD_CYCLES    = 1504
WORKLOAD_SETTLE    = 160


def sinusoid_angles(terms):
    def angles(cycle):
        return tuple(amplitude * math.sin(2 * math.pi * cycle / period + phase)
                     for amplitude, period, phase in terms)
    return angles


def workload_source():
    return SymbolSource(WORKLOAD_SEED, QAM16, WORKLOAD_AMPLITUDE, WORKLOAD_SNR_DB,
                        sinusoid_angles(WORKLOAD_CHANNEL), WORKLOAD_CARRIER)


def qam_levels(constellation):
    count = LEVEL_COUNTS[constellation]
    return tuple(2 * level - (count - 1) for level in range(count))


def jones_float(radians):
    matrix = ((1, 0), (0, 1))
    paulis = (((1, 0), (0, -1)), ((0, 1), (1, 0)), ((0, -1j), (1j, 0)))
    order = (1, 2, 0)
    for angle, sigma in ((radians[k], paulis[k]) for k in order):
        cosine = math.cos(angle / 2)
        sine = math.sin(angle / 2)
        factor = tuple(tuple(cosine * (row == column) - 1j * sine * sigma[row][column]
                             for column in range(2)) for row in range(2))
        matrix = tuple(tuple(sum(matrix[row][inner] * factor[inner][column] for inner in range(2))
                             for column in range(2)) for row in range(2))
    return matrix


SYMBOL_RATE = 17e9


class SymbolSource:

    def __init__(self, seed, constellation, amplitude, snr_db, angles, carrier=(0.0, 0.0, 0.0)):
        self.random = random.Random(seed)
        self.levels = qam_levels(constellation)
        self.amplitude = amplitude
        self.angles = angles

        # Common carrier phase in degrees, frequency offset and combined
        # linewidth in Hz
        common_degrees, offset_hz, linewidth_hz = carrier
        self.phase = math.radians(common_degrees)
        self.phase_step = 2 * math.pi * offset_hz / SYMBOL_RATE
        self.phase_walk = math.sqrt(2 * math.pi * linewidth_hz / SYMBOL_RATE)
        self.phases = []
        power = 2 * sum(level * level for level in self.levels) / len(self.levels)
        self.noise_sigma = math.sqrt(power / 2 / 10 ** (snr_db / 10))
        self.clipped = 0
        self.components = 0

    def quantize(self, value):
        code = math.floor(self.amplitude * value + 0.5)
        self.components += 1
        if code > 127 or code < -128:
            self.clipped += 1
        return max(-128, min(127, code))

    def cycle(self, cycle):
        channel = jones_float(self.angles(cycle))
        sent = []
        received = []
        self.phases = []
        for _ in range(LANES):
            pick = self.random.choice
            x_sent = complex(pick(self.levels), pick(self.levels))
            y_sent = complex(pick(self.levels), pick(self.levels))
            sent.append((x_sent, y_sent))

            # Channel is J^H, so the tracker converges to J, then the carrier
            turn = cmath.exp(1j * self.phase)
            self.phases.append(self.phase)
            self.phase += self.phase_step
            if self.phase_walk:
                self.phase += self.random.gauss(0, self.phase_walk)
            x_rx = turn * (channel[0][0].conjugate() * x_sent + channel[1][0].conjugate() * y_sent)
            y_rx = turn * (channel[0][1].conjugate() * x_sent + channel[1][1].conjugate() * y_sent)
            noise = [self.random.gauss(0, self.noise_sigma) for _ in range(4)]
            received.append((self.quantize(x_rx.real + noise[0]), self.quantize(x_rx.imag + noise[1]),
                             self.quantize(y_rx.real + noise[2]), self.quantize(y_rx.imag + noise[3])))
        return sent, received


def apply_float(matrix, symbol):
    x = complex(symbol[0], symbol[1])
    y = complex(symbol[2], symbol[3])
    a = matrix[0][0]
    b = matrix[0][1]
    x_out = a * x + b * y
    y_out = -b.conjugate() * x + a.conjugate() * y
    return x_out.real, x_out.imag, y_out.real, y_out.imag


def error_vector_db(pairs, amplitude):
    error = 0.0
    power = 0.0
    for sent, codes in pairs:
        for (x_sent, y_sent), symbol in zip(sent, codes):
            for ideal, code in ((x_sent.real, symbol[0]), (x_sent.imag, symbol[1]),
                                (y_sent.real, symbol[2]), (y_sent.imag, symbol[3])):
                error += (code - amplitude * ideal) ** 2
                power += (amplitude * ideal) ** 2
    return 10 * math.log10(error / power)

# ============================================================================
# Self-test
# ============================================================================


def check(condition, message, failures):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def with_carrier(sent, phases):
    return [(cmath.exp(1j * phase) * x_sent, cmath.exp(1j * phase) * y_sent)
            for (x_sent, y_sent), phase in zip(sent, phases)]


def run_stream(tracker, source, cycles, carrier=False):
    # With carrier set, each symbol's reference carries its carrier phase,
    # as carrier-phase recovery would see it
    latency = tracker.io_latency
    inputs = []
    pairs = []
    angles = []
    for cycle in range(cycles + latency):
        if cycle < cycles:
            sent, received = source.cycle(cycle)
            if carrier:
                sent = with_carrier(sent, source.phases)
            inputs.append((sent, received))
            outputs = tracker.step(sym_in_data=received, sym_in_valid=1, sym_in_start=1 if cycle == 0 else 0)
            angles.append(tuple(tracker.angles))
        else:
            outputs = tracker.step()
        if outputs.sym_out_valid:
            pairs.append((inputs[cycle - latency][0], unpack_symbols(outputs.sym_out_data)))
    return inputs, pairs, angles


def selftest():
    failures = []

    # Sine table
    ties = [index for index in range(65)
            if abs((16384 * math.sin(math.pi * index / 128)) % 1 - 0.5) < 1e-3]
    check(not ties and SINE_TABLE[0] == 0 and SINE_TABLE[64] == 16384,
          "sine table has no half-way entry and spans 0 to 16384", failures)

    # Identity passes symbols unchanged
    generator = random.Random(1)
    tracker = Tracker()
    tracker.write_registers(ctrl=0x00000021, step=0x00FFFFFF, slicer=0x40)
    sent = []
    unchanged = True
    for cycle in range(200 + tracker.io_latency):
        if cycle < 200:
            symbols = [tuple(generator.randint(-128, 127) for _ in range(4)) for _ in range(LANES)]
            sent.append(pack_symbols(symbols))
            outputs = tracker.step(sym_in_data=symbols, sym_in_valid=1, sb_hold=1)
        else:
            outputs = tracker.step()
        if cycle >= tracker.io_latency:
            unchanged &= outputs.sym_out_valid == 1 and outputs.sym_out_data == sent[cycle - tracker.io_latency]
    check(unchanged, "J = I passes 200 cycles of random symbols unchanged", failures)

    # Matrix against float math
    worst = 0
    for _ in range(2000):
        codes = tuple(generator.randint(0, ANGLE_MASK) for _ in range(3))
        exact = jones_float([angle_radians(code) for code in codes])
        expected = (exact[0][0].real, exact[0][0].imag, exact[0][1].real, exact[0][1].imag)
        fixed = jones_matrix(codes)
        worst = max(worst, max(abs(1024 * value - code) for value, code in zip(expected, fixed)))
    check(worst <= 2.5, f"matrix of 2000 random angle sets within 2.5 LSB of float (worst {worst:.2f})",
          failures)
    codes = (angle_code(0.3), angle_code(-0.2), angle_code(0.1))
    exact = jones_float([angle_radians(code) for code in codes])
    expected = (exact[0][0].real, exact[0][0].imag, exact[0][1].real, exact[0][1].imag)
    print(f"      J{tuple(to_signed(code, 16) for code in codes)} = {jones_matrix(codes)},"
          f" float {tuple(round(1024 * value, 1) for value in expected)}")

    # Each block leaves with its own matrix
    for loop_latency in (18, 21, 24):
        tracker = Tracker(loop_latency)
        tracker.write_registers(ctrl=0x00000121, step=0x000C0C0C, slicer=120)
        source = SymbolSource(4, QAM16, 30, 25, lambda cycle: (0.5, -0.4, 0.3))
        received = []
        snapshots = []
        own_matrix = True
        for cycle in range(320 + tracker.io_latency):
            if cycle < 320:
                received.append(source.cycle(cycle)[1])
                outputs = tracker.step(sym_in_data=received[-1], sym_in_valid=1, sym_in_start=cycle == 0)
            else:
                outputs = tracker.step()
            if tracker.update_count > len(snapshots):
                snapshots.append(tuple(tracker.angles))
            if outputs.sym_out_valid:
                symbol_cycle = cycle - tracker.io_latency
                matrix = jones_matrix(snapshots[symbol_cycle // 16])
                expected = pack_symbols(rotate(symbol, matrix, 10, 8) for symbol in received[symbol_cycle])
                own_matrix &= outputs.sym_out_data == expected
        check(own_matrix and len(snapshots) == 20,
              f"loop latency {loop_latency} rotates every symbol by its own block's matrix", failures)

    # Convergence on a static rotation
    static = (0.5, -0.4, 0.3)
    source = SymbolSource(2, QAM16, 30, 25, lambda cycle: static)
    tracker = Tracker()
    tracker.write_registers(ctrl=0x00000121, step=0x000C0C0C, slicer=120)
    _, pairs, _ = run_stream(tracker, source, 800)
    first = error_vector_db(pairs[:32], 30)
    last = error_vector_db(pairs[-160:], 30)
    residual = max(abs(angle_radians(code) - target) for code, target in zip(tracker.angles, static))
    check(last < first - 6 and residual < 0.05,
          f"static rotation converges (EVM {first:.1f} dB to {last:.1f} dB, angle error {residual:.3f} rad)",
          failures)

    # Sustained workload figures
    ctrl, step, slicer = WORKLOAD_REGISTERS
    tracker = Tracker()
    tracker.write_registers(ctrl, step, slicer)
    source = workload_source()
    inputs, pairs, angles = run_stream(tracker, source, WORKLOAD_CYCLES, carrier=True)
    channel = workload_source().angles
    held = Tracker(angles=[angle_code(angle) for angle in channel(0)])
    held.write_registers(ctrl & ~1, step, slicer)
    _, held_pairs, _ = run_stream(held, workload_source(), WORKLOAD_CYCLES, carrier=True)

    ideal = []
    squares = 0.0
    for cycle in range(WORKLOAD_SETTLE, WORKLOAD_CYCLES):
        sent, received = inputs[cycle]
        ideal.append((sent, [apply_float(jones_float(channel(cycle)), symbol) for symbol in received]))
        # received and ideal keep the carrier, as sent does here
        squares += sum((angle_radians(code) - target) ** 2
                       for code, target in zip(angles[cycle], channel(cycle)))

    settled = slice(WORKLOAD_SETTLE, None)
    before = error_vector_db(inputs[settled], WORKLOAD_AMPLITUDE)
    after = error_vector_db(pairs[settled], WORKLOAD_AMPLITUDE)
    print(f"FIGURE evm_input_db {before:.1f}")
    print(f"FIGURE evm_held_db {error_vector_db(held_pairs[settled], WORKLOAD_AMPLITUDE):.1f}")
    print(f"FIGURE evm_output_db {after:.1f}")
    print(f"FIGURE evm_ideal_db {error_vector_db(ideal, WORKLOAD_AMPLITUDE):.1f}")
    print(f"FIGURE angle_error_rms_rad {math.sqrt(squares / 3 / (WORKLOAD_CYCLES - WORKLOAD_SETTLE)):.3f}")
    check(after < before - 6, "tracker output EVM is 6 dB better than the input EVM", failures)

    print("SELFTEST " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Bit-exact model of the XPM polarization tracker")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
