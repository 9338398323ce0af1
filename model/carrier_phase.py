#!/usr/bin/env python3
# ============================================================================
# carrier_phase.py  Tracking with a common carrier phase before the slicer
# ============================================================================
# The case of DR-10 in the design review record: QPSK, tracking on, both
# polarizations carrying a common carrier phase of 45 degrees with 10 degrees
# between them. The tracker should remove the 10 degrees; the script fails
# when the phase error between the polarizations grows instead.
import cmath
import math
import sys

import xpm_model as model

COMMON_DEGREES = 45.0
SPLIT_DEGREES  = 10.0
CYCLES         = 2000
WINDOW         = 200


class PhaseSource(model.SymbolSource):

    def __init__(self, common_degrees, split_degrees):
        super().__init__(105, model.QPSK, 60, 25, lambda cycle: (0.0, 0.0, 0.0))
        self.x_turn = cmath.exp(1j * math.radians(common_degrees + split_degrees / 2))
        self.y_turn = cmath.exp(1j * math.radians(common_degrees - split_degrees / 2))

    def cycle(self, cycle):
        sent = []
        received = []
        for _ in range(model.LANES):
            pick = self.random.choice
            x_sent = complex(pick(self.levels), pick(self.levels))
            y_sent = complex(pick(self.levels), pick(self.levels))
            sent.append((x_sent, y_sent))
            x_rx = self.x_turn * x_sent
            y_rx = self.y_turn * y_sent
            noise = [self.random.gauss(0, self.noise_sigma) for _ in range(4)]
            received.append((self.quantize(x_rx.real + noise[0]), self.quantize(x_rx.imag + noise[1]),
                             self.quantize(y_rx.real + noise[2]), self.quantize(y_rx.imag + noise[3])))
        return sent, received


def split_degrees(pairs):
    total = 0j
    for sent, codes in pairs:
        for (x_sent, y_sent), symbol in zip(sent, codes):
            x_out = complex(symbol[0], symbol[1])
            y_out = complex(symbol[2], symbol[3])
            total += (x_out * x_sent.conjugate()) * (y_out * y_sent.conjugate()).conjugate()
    return math.degrees(cmath.phase(total))


def run(common_degrees):
    tracker = model.Tracker()
    tracker.write_registers(ctrl=0x00000011, step=0x000E100F, slicer=240)
    _, pairs, angles = model.run_stream(tracker, PhaseSource(common_degrees, SPLIT_DEGREES), CYCLES)
    return split_degrees(pairs[:WINDOW]), split_degrees(pairs[-WINDOW:])


failures = 0
for common in (0.0, COMMON_DEGREES):
    first, last = run(common)
    print(f"FIGURE split_degrees_common_{int(common)}_first {first:.1f}")
    print(f"FIGURE split_degrees_common_{int(common)}_last {last:.1f}")
    tracked = abs(last) < abs(first) and abs(last) < 2.0
    print(f"{'PASS' if tracked else 'FAIL'}  common phase {common:.0f} degrees: "
          f"phase between polarizations {first:.1f} -> {last:.1f} degrees")
    failures += not tracked

print("CARRIER PHASE " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
sys.exit(1 if failures else 0)
