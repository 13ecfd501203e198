#!/usr/bin/env python3
# ==========================================================================
# cic_precision.py: pruned CIC decimator against the exact CIC
# ==========================================================================
"""Second-review case C1: with the input shift G(R), the pruned decimator
stays within a few output LSBs of the exact CIC at every R and N. With
--unshifted the decimator prunes for R = 16 and shifts its output by b(R),
as the first plan did, which must fail at small R. Exits 1 on a failure."""

import argparse
import sys

import numpy as np

import dcss_model as model
import gen_tables

LIMIT_LSB = 1.5


def exact_cic(m, rate, order):
    value = m.astype(object)
    for _ in range(order):
        value = np.cumsum(value)
    value = value[rate - 1::rate]
    for _ in range(order):
        value = value - np.concatenate(([0], value[:-1]))
    return value


def unshifted_decimate(m, rate, order):
    width, discard = gen_tables.pruning(order)
    prune = [0] + discard
    b, _, _ = model.cic_shifts(rate, order)
    value = model.wrap(m, width)
    for stage in range(1, order + 1):
        value = model.wrap(np.cumsum(value >> (prune[stage] - prune[stage - 1])), width - prune[stage])
    value = value[rate - 1::rate]
    for stage in range(order + 1, 2 * order + 1):
        step = value >> (prune[stage] - prune[stage - 1])
        value = model.wrap(step - model.delayed(step), width - prune[stage])
    shift = b - prune[2 * order]
    if shift >= 0:
        return model.saturate(model.round_shift(value, shift), 16)[0]
    return model.saturate(value << -shift, 16)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unshifted", action="store_true", help="prune and shift as the first plan did")
    arguments = parser.parse_args()

    generator = np.random.default_rng(7)
    failures = 0
    print("%-3s %-4s %12s %12s" % ("N", "R", "max_err_lsb", "rms_err_lsb"))
    for order in range(3, 7):
        for rate in range(2, 17):
            length = 400 * rate
            index = np.arange(length)
            tone = 14000 * np.sin(2 * np.pi * index / (37.3 * rate))
            m = np.round(tone + generator.uniform(-9000, 9000, length)).astype(np.int64)
            b, shift, _ = model.cic_shifts(rate, order)
            width = 16 + 4 * order
            if arguments.unshifted:
                got = unshifted_decimate(m, rate, order)
                exact = exact_cic(m, rate, order).astype(float) / 2 ** b
            else:
                got = model.cic_decimate(m, rate, order)[0]
                exact = exact_cic(m, rate, order).astype(float) * 2 ** shift / 2 ** (width - 16)
            error = np.abs(got[order:] - exact[order:])
            worst = error.max()
            rms = np.sqrt(np.mean(error ** 2))
            verdict = "ok" if worst <= LIMIT_LSB else "FAIL"
            failures += verdict == "FAIL"
            print("%-3d %-4d %12.2f %12.2f  %s" % (order, rate, worst, rms, verdict))
    print("cic_precision: %s" % ("passed" if failures == 0 else "%d failures" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
