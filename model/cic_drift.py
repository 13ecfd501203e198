#!/usr/bin/env python3
# ==========================================================================
# cic_drift.py: long-run drift check of the CIC interpolator
# ==========================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dcss_model as model  # noqa: E402
import gen_cases  # noqa: E402

RATE = 16
ORDER = 6
INTERPOLATOR_INPUTS = 1 << 18
SLOT_SAMPLES = 1 << 21


def exact_interpolator(e, rate, order, length):
    """Rounded output of the unpruned, unwrapped CIC interpolator."""
    _, _, shift = model.cic_shifts(rate, order)
    impulse = np.ones(1, dtype=np.int64)
    for _ in range(order):
        impulse = np.convolve(impulse, np.ones(rate, dtype=np.int64))
    position = (np.arange(len(e), dtype=np.int64) + 5) * rate - 1
    keep = position < length
    upsampled = np.zeros(length, dtype=np.int64)
    upsampled[position[keep]] = e[keep]
    total = np.convolve(upsampled, impulse)[:length]
    return np.clip(model.round_shift(total, shift), -32768, 32767)


def interpolator_rows(truncate_stage):
    generator = np.random.default_rng(6)
    length = (INTERPOLATOR_INPUTS + 4) * RATE
    inputs = [
        ("dc +32767", np.full(INTERPOLATOR_INPUTS, 32767), True),
        ("dc -32768", np.full(INTERPOLATOR_INPUTS, -32768), True),
        ("dc +12345", np.full(INTERPOLATOR_INPUTS, 12345), True),
        ("alternating full scale", np.tile([32767, -32768], INTERPOLATOR_INPUTS // 2), False),
        ("random full scale", generator.integers(-32768, 32768, INTERPOLATOR_INPUTS), False),
    ]
    rows = []
    for name, e, constant in inputs:
        e = e.astype(np.int64)
        u, _ = model.cic_interpolate(e, RATE, ORDER, length, truncate_stage)
        exact = exact_interpolator(e, RATE, ORDER, length)
        settled = slice(length // 16, length)
        error = int(np.abs(u - exact).max())
        spread = int(np.ptp(u[settled])) if constant else 0
        rows.append(("interpolator", name, length, int(u[-1]), int(exact[-1]), error, spread,
                     error == 0 and spread == 0))
    return rows


def slot_rows(truncate_stage):
    coef, _, _ = gen_cases.design_filters(RATE, ORDER)
    decimating, interpolating = model.split_coef(coef, RATE)
    decimating_gain = decimating.sum() / 32768
    interpolating_gain = interpolating[:RATE].sum() / 32768
    cosine, sine = int(model.COSINE[0]), int(model.SINE[0])
    rows = []
    for x_i, x_q in ((2047, 0), (-2048, -2048), (2047, -2048)):
        m_i = (x_i * cosine + x_q * sine) / 1024
        m_q = (x_q * cosine - x_i * sine) / 1024
        u_i = m_i * decimating_gain * interpolating_gain
        u_q = m_q * decimating_gain * interpolating_gain
        ideal = ((u_i * cosine - u_q * sine) / 8192, (u_i * sine + u_q * cosine) / 8192)

        trace = model.slot_trace(np.full(SLOT_SAMPLES, x_i), np.full(SLOT_SAMPLES, x_q), RATE, ORDER,
                                 0, 0, coef, truncate_stage)
        settled = slice(SLOT_SAMPLES // 16, SLOT_SAMPLES)
        for part, name in ((0, "I"), (1, "Q")):
            z = trace["z"][part][settled]
            error = float(np.abs(z - ideal[part]).max())
            rows.append(("slot", "dc %+d%+dj %s" % (x_i, x_q, name), SLOT_SAMPLES, int(z[-1]),
                         round(ideal[part], 2), round(error, 2), int(np.ptp(z)), error <= 2.0))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Long-run drift check of the CIC interpolator at R=16, N=6.")
    parser.add_argument("--prune", action="store_true",
                        help="truncate one bit at the third integrator, which must be reported as drift")
    arguments = parser.parse_args()
    truncate_stage = 3 if arguments.prune else None

    rows = interpolator_rows(truncate_stage) + slot_rows(truncate_stage)
    print("%-13s %-24s %9s %9s %10s %10s %7s  %s" %
          ("path", "input", "samples", "last", "exact", "max_error", "spread", "result"))
    for path, name, samples, last, exact, error, spread, passed in rows:
        print("%-13s %-24s %9d %9d %10s %10s %7d  %s" %
              (path, name, samples, last, exact, error, spread, "ok" if passed else "DRIFT"))
    drifted = sum(1 for row in rows if not row[-1])
    print("R=%d N=%d%s: %s" % (RATE, ORDER, " with a pruned third integrator" if arguments.prune else "",
                               "no drift" if not drifted else "%d of %d runs drift" % (drifted, len(rows))))
    return 1 if drifted else 0


if __name__ == "__main__":
    sys.exit(main())
