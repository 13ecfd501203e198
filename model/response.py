#!/usr/bin/env python3
# ==========================================================================
# response.py: alias rejection of the generated channel filters
# ==========================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dcss_model as model  # noqa: E402
import gen_cases  # noqa: E402

CHANNELS = ((2, 27e6), (16, 3e6))


def magnitude(taps, frequency, rate_hz):
    delay = np.arange(len(taps))
    return np.abs(np.exp(-2j * np.pi * np.outer(frequency / rate_hz, delay)) @ taps)


def cic_magnitude(frequency, rate, order):
    ratio = frequency / gen_cases.CORE_HZ
    with np.errstate(invalid="ignore", divide="ignore"):
        value = np.sin(np.pi * ratio * rate) / (rate * np.sin(np.pi * ratio))
    return np.abs(np.where(ratio == 0, 1.0, value)) ** order


def main():
    for rate, width in CHANNELS:
        coef, _, _ = gen_cases.design_filters(rate)
        decimating, polyphase = model.split_coef(coef, rate)
        interpolating = np.empty(2 * rate, dtype=np.int64)
        interpolating[0::2] = polyphase[:rate]
        interpolating[1::2] = polyphase[rate:]

        # nearest alias band of the channel at the output rate
        output_rate = gen_cases.CORE_HZ / (2 * rate)
        band = np.linspace(output_rate - width / 2, output_rate + width / 2, 201)
        edge = np.array([width / 2])
        zero = np.zeros(1)
        for name, taps in (("decimating", decimating), ("interpolating", interpolating)):
            def response(frequency):
                return (magnitude(taps, frequency, gen_cases.CORE_HZ / rate) *
                        cic_magnitude(frequency, rate, model.ORDER))
            reference = response(zero)[0]
            rejection = -20 * np.log10(response(band).max() / reference)
            alone = -20 * np.log10(magnitude(taps, band, gen_cases.CORE_HZ / rate).max() /
                                   magnitude(taps, zero, gen_cases.CORE_HZ / rate)[0])
            droop = -20 * np.log10(response(edge)[0] / reference)
            print("R=%d taps=%d %-13s channel_mhz=%.1f alias_mhz=%.2f rejection_db=%.1f "
                  "filter_alone_db=%.1f edge_droop_db=%.1f" %
                  (rate, len(taps), name, width / 1e6, band[0] / 1e6, rejection, alone, droop))
    return 0


if __name__ == "__main__":
    sys.exit(main())
