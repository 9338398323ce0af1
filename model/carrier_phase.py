#!/usr/bin/env python3
# ============================================================================
# carrier_phase.py  Tracking through carrier phase, offset and noise
# ============================================================================
import cmath
import math
import multiprocessing
import sys

import xpm_model as model

OFFSET_HZ     = 0.5e6
CYCLES        = 2000
WINDOW        = 400
FIT_CYCLES    = 4
SPLIT_LIMIT   = 3.0
CROSS_LIMIT   = -20.0

# Constellation, amplitude, slicer scale, SNR in dB, steps (mu1, mu2, mu3,
# mu0), rotation in rad and combined linewidth in Hz, as in the
# specification's carrier phase table
SETUPS = (
    ("QPSK",   model.QPSK,  60, 240, 14, (8, 14, 16, 32), (0.5, -0.4, 0.3),    100e3),
    ("16-QAM", model.QAM16, 30, 120, 20, (12, 12, 12, 48), (0.5, -0.4, 0.3),    30e3),
    ("64-QAM", model.QAM64, 14, 56,  27, (12, 12, 12, 64), (0.25, -0.2, 0.15),  10e3),
)
BLOCK_CODES = {4: 0, 16: 2}


def settled_figures(pairs):
    # Phase between the polarizations, folded to the nearest multiple of 90
    # degrees, and the crosstalk of a least-squares 2x2 fit per few cycles
    split = 0j
    own = 0.0
    cross = 0.0
    for start in range(0, len(pairs) - FIT_CYCLES + 1, FIT_CYCLES):
        gram = [[0j, 0j], [0j, 0j]]
        correlation = [[0j, 0j], [0j, 0j]]
        for sent, codes in pairs[start:start + FIT_CYCLES]:
            for (x_sent, y_sent), symbol in zip(sent, codes):
                x_out = complex(symbol[0], symbol[1])
                y_out = complex(symbol[2], symbol[3])
                split += (x_out * x_sent.conjugate()) * (y_out * y_sent.conjugate()).conjugate()
                inputs = (x_sent, y_sent)
                outputs = (x_out, y_out)
                for row in range(2):
                    for column in range(2):
                        gram[row][column] += inputs[row] * inputs[column].conjugate()
                        correlation[row][column] += outputs[row] * inputs[column].conjugate()
        determinant = gram[0][0] * gram[1][1] - gram[0][1] * gram[1][0]
        inverse = [[gram[1][1] / determinant, -gram[0][1] / determinant],
                   [-gram[1][0] / determinant, gram[0][0] / determinant]]
        fit = [[sum(correlation[row][inner] * inverse[inner][column] for inner in range(2))
                for column in range(2)] for row in range(2)]
        own += abs(fit[0][0]) ** 2 + abs(fit[1][1]) ** 2
        cross += abs(fit[0][1]) ** 2 + abs(fit[1][0]) ** 2
    degrees = math.degrees(cmath.phase(split))
    return (degrees + 45) % 90 - 45, 10 * math.log10(max(cross, 1e-12) / own)


def run(case):
    # A case sweeps the common phase, or with split set, the phase between
    # the polarizations (theta1 of the channel) at zero common phase
    setup_index, block, common, split = case
    _, constellation, amplitude, scale, snr_db, steps, rotation, linewidth = SETUPS[setup_index]
    if split is not None:
        rotation = (math.radians(split), 0.0, 0.0)
        common = 0
    tracker = model.Tracker()
    step_word = sum(step << (8 * k) for k, step in enumerate(steps))
    tracker.write_registers(ctrl=1 | BLOCK_CODES[block] << 4 | constellation << 8,
                            step=step_word, slicer=scale)
    source = model.SymbolSource(1000 + common + (split or 0), constellation, amplitude, snr_db,
                                lambda cycle: rotation, (common, OFFSET_HZ, linewidth))
    _, pairs, _ = model.run_stream(tracker, source, CYCLES)
    return case, settled_figures(pairs[-WINDOW:])


def main():
    commons = range(0, 360, 15)
    splits = range(-180, 180, 30)
    cases = [(index, block, common, None) for index in range(len(SETUPS)) for block in (16, 4)
             for common in commons]
    cases += [(index, 16, 0, split) for index in range(len(SETUPS)) for split in splits]
    with multiprocessing.Pool(min(8, multiprocessing.cpu_count())) as pool:
        results = dict(pool.map(run, cases))

    failures = 0
    for index, setup in enumerate(SETUPS):
        for block in (16, 4):
            rows = [results[(index, block, common, None)] for common in commons]
            worst_split = max(abs(split) for split, _ in rows)
            worst_cross = max(cross for _, cross in rows)
            passed = worst_split < SPLIT_LIMIT and worst_cross < CROSS_LIMIT
            failures += not passed
            tag = f"{setup[0].lower().replace('-', '')}_b{block}"
            print(f"FIGURE split_degrees_{tag} {worst_split:.1f}")
            print(f"FIGURE crosstalk_db_{tag} {worst_cross:.1f}")
            print(f"{'PASS' if passed else 'FAIL'}  {setup[0]} B = {block}: 24 common phases, "
                  f"{OFFSET_HZ / 1e6:.1f} MHz offset, {setup[7] / 1e3:.0f} kHz linewidth, "
                  f"worst split {worst_split:.1f} degrees, worst crosstalk {worst_cross:.1f} dB")
            if not passed:
                for common, (split, cross) in zip(commons, rows):
                    print(f"      common {common:3d} degrees: split {split:6.1f}, crosstalk {cross:6.1f} dB")

        # Phase between the polarizations over the circle
        rows = [results[(index, 16, 0, split)] for split in splits]
        worst_split = max(abs(split) for split, _ in rows)
        worst_cross = max(cross for _, cross in rows)
        passed = worst_split < SPLIT_LIMIT and worst_cross < CROSS_LIMIT
        failures += not passed
        tag = f"{setup[0].lower().replace('-', '')}_differential"
        print(f"FIGURE split_degrees_{tag} {worst_split:.1f}")
        print(f"{'PASS' if passed else 'FAIL'}  {setup[0]} B = 16: 12 phases between the polarizations, "
              f"worst split {worst_split:.1f} degrees, worst crosstalk {worst_cross:.1f} dB")
        if not passed:
            for phase, (split, cross) in zip(splits, rows):
                print(f"      between {phase:4d} degrees: split {split:6.1f}, crosstalk {cross:6.1f} dB")

    print("CARRIER PHASE " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
