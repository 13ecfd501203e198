#!/usr/bin/env python3
# ==========================================================================
# dcss_model.py: bit-exact model of the DCSS data path
# ==========================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_tables  # noqa: E402

ORDER = 3
FRAME_LEN = 1024
SECTION_LEN = 3072
SLOT_COUNT = 4
LANE_COUNT = 4

ADDRESS_FRAME_LEN = 0x000C
ADDRESS_DAC_CTRL = 0x0010
ADDRESS_SLOT = 0x0100
ADDRESS_COEF = 0x1000
SLOT_STRIDE = 0x20
COEF_STRIDE = 0x400
END_ADDRESS = 0xFFFFFFFF


# ==========================================================================
# Integer helpers
# ==========================================================================

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def round_shift(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    limited = np.clip(value, low, high)
    return limited, bool(np.any(limited != value))


def signed(value, bits):
    return ((value + (1 << (bits - 1))) & ((1 << bits) - 1)) - (1 << (bits - 1))


def delayed(value):
    return np.concatenate((np.zeros(1, dtype=np.int64), value[:-1]))


# ==========================================================================
# Tables and gains
# ==========================================================================

def sine_table():
    quarter = gen_tables.quarter_sine()
    table = []
    for index in range(1024):
        if index < 256:
            table.append(quarter[index])
        elif index < 512:
            table.append(quarter[511 - index])
        elif index < 768:
            table.append(-quarter[index - 512])
        else:
            table.append(-quarter[1023 - index])
    return np.array(table, dtype=np.int64)


SINE = sine_table()
COSINE = np.roll(SINE, -256)


def nco_index(freq, length):
    phase = (np.arange(length, dtype=np.int64) * (freq & 0xFFFFFFFF)) & 0xFFFFFFFF
    return phase >> 22


def smallest_power(value):
    bits = 0
    while (1 << bits) < value:
        bits += 1
    return bits


def cic_shifts(rate, order):
    """Returns b(R), G(R) and Su(R)."""
    b = smallest_power(rate ** order)
    return b, 4 * order - b, (rate ** (order - 1)).bit_length() - 1


def residual_gains(rate, order):
    b, _, su = cic_shifts(rate, order)
    return 2 ** b / rate ** order, 2 ** su / rate ** (order - 1)


def split_coef(words, rate):
    words = [int(word) & 0xFFFFFFFF for word in words[:2 * rate]]
    decimating = np.array([signed(word & 0xFFFF, 16) for word in words], dtype=np.int64)
    interpolating = np.array([signed(word >> 16, 16) for word in words], dtype=np.int64)
    return decimating, interpolating


def join_coef(decimating, interpolating):
    return [((int(g) & 0xFFFF) << 16) | (int(h) & 0xFFFF) for h, g in zip(decimating, interpolating)]


# ==========================================================================
# Slot stages
# ==========================================================================

def down_mix(x_i, x_q, freq):
    index = nco_index(freq, len(x_i))
    cosine = COSINE[index]
    sine = SINE[index]
    m_i, clip_i = saturate(round_shift(x_i * cosine + x_q * sine, 10), 16)
    m_q, clip_q = saturate(round_shift(x_q * cosine - x_i * sine, 10), 16)
    return m_i, m_q, clip_i or clip_q


def cic_decimate(m, rate, order):
    """Output c[i] belongs to cycle i R + R - 1."""
    width, discard = gen_tables.pruning(order)
    prune = [0] + discard
    _, shift, _ = cic_shifts(rate, order)

    # integrators
    value = wrap(m << shift, width)
    for stage in range(1, order + 1):
        value = wrap(np.cumsum(value >> (prune[stage] - prune[stage - 1])), width - prune[stage])

    # decimation and combs
    value = value[rate - 1::rate]
    for stage in range(order + 1, 2 * order + 1):
        step = value >> (prune[stage] - prune[stage - 1])
        value = wrap(step - delayed(step), width - prune[stage])

    return saturate(round_shift(value, width - 16 - prune[2 * order]), 16)


def fir_decimate(c, taps, count):
    """Output d[f] is ready at the end of frame f + 1."""
    total = np.convolve(c, taps)[1:2 * count:2]
    return saturate(round_shift(total, 15), 16)


def fir_interpolate(d, taps, rate, count):
    """Output e[i] belongs to cycle (i + 5) R - 1; taps in polyphase order."""
    total = np.zeros(2 * len(d), dtype=np.int64)
    for phase in (0, 1):
        total[phase::2] = np.convolve(d, taps[phase * rate:(phase + 1) * rate])[:len(d)]
    return saturate(round_shift(total[:count], 15), 16)


def cic_interpolate(e, rate, order, length, truncate_stage=None):
    """truncate_stage clears the LSB at that integrator's input, as a pruned design would."""
    width = 16 + 4 * (order - 1)
    _, _, shift = cic_shifts(rate, order)

    # combs
    value = np.asarray(e, dtype=np.int64)
    for _ in range(order):
        value = wrap(value - delayed(value), width)

    # zero insertion
    position = (np.arange(len(value), dtype=np.int64) + 5) * rate - 1
    keep = position < length
    value_up = np.zeros(length, dtype=np.int64)
    value_up[position[keep]] = value[keep]

    # integrators
    for stage in range(1, order + 1):
        if stage == truncate_stage:
            value_up = (value_up >> 1) << 1
        value_up = wrap(np.cumsum(value_up), width)

    return saturate(round_shift(value_up, shift), 16)


def up_mix(u_i, u_q, freq):
    index = nco_index(freq, len(u_i))
    cosine = COSINE[index]
    sine = SINE[index]
    z_i, clip_i = saturate(round_shift(u_i * cosine - u_q * sine, 13), 16)
    z_q, clip_q = saturate(round_shift(u_i * sine + u_q * cosine, 13), 16)
    return z_i, z_q, clip_i or clip_q


# ==========================================================================
# Slot path
# ==========================================================================

def slot_trace(x_i, x_q, rate, order, down_freq, up_freq, coef_words, truncate_stage=None):
    """Every signal of the slot with its clip flags. Only samples that belong to a
    cycle below len(x_i) are kept."""
    if not 2 <= rate <= 16:
        raise ValueError("rate %d outside 2 to 16" % rate)
    length = len(x_i)
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    decimating, interpolating = split_coef(coef_words, rate)
    decimated_count = max(length // (2 * rate) - 1, 0)
    interpolated_count = max(length // rate - 4, 0)
    trace = {"clip": {}}

    m_i, m_q, trace["clip"]["down_mixer"] = down_mix(x_i, x_q, down_freq)

    c_i, clip_i = cic_decimate(m_i, rate, order)
    c_q, clip_q = cic_decimate(m_q, rate, order)
    trace["clip"]["cic_decimator"] = clip_i or clip_q

    d_i, clip_i = fir_decimate(c_i, decimating, decimated_count)
    d_q, clip_q = fir_decimate(c_q, decimating, decimated_count)
    trace["clip"]["fir_decimator"] = clip_i or clip_q

    e_i, clip_i = fir_interpolate(d_i, interpolating, rate, interpolated_count)
    e_q, clip_q = fir_interpolate(d_q, interpolating, rate, interpolated_count)
    trace["clip"]["fir_interpolator"] = clip_i or clip_q

    u_i, clip_i = cic_interpolate(e_i, rate, order, length, truncate_stage)
    u_q, clip_q = cic_interpolate(e_q, rate, order, length, truncate_stage)
    trace["clip"]["cic_interpolator"] = clip_i or clip_q

    z_i, z_q, trace["clip"]["up_mixer"] = up_mix(u_i, u_q, up_freq)

    trace.update(m=(m_i, m_q), c=(c_i, c_q), d=(d_i, d_q), e=(e_i, e_q), u=(u_i, u_q), z=(z_i, z_q))
    return trace


def slot_outputs(x_i, x_q, rate, order, down_freq, up_freq, coef_words):
    """z[n] for n = 0 .. len(x_i) - 1, with x[0] the marker word."""
    trace = slot_trace(x_i, x_q, rate, order, down_freq, up_freq, coef_words)
    z_i, z_q = trace["z"]
    return z_i, z_q, any(trace["clip"].values())


# ==========================================================================
# Lanes, crossbar and stacking
# ==========================================================================

def lane_samples(words, length):
    """Aligns the lane at its first marker and repeats its frame."""
    words = np.asarray(words, dtype=np.int64)
    valid = (words >> 25) & 1
    frame = (words >> 24) & 1
    marker = np.flatnonzero(valid & frame)
    if len(marker) == 0:
        raise ValueError("lane has no frame marker")
    words = np.roll(words, -int(marker[0]))
    valid = np.roll(valid, -int(marker[0]))
    sample_i = signed((words >> 12) & 0xFFF, 12) * valid
    sample_q = signed(words & 0xFFF, 12) * valid
    repeat = -(-length // len(words))
    return np.tile(sample_i, repeat)[:length], np.tile(sample_q, repeat)[:length]


def crossbar(streams, lane):
    return streams[lane]


def stack(outputs, shift):
    total_i = np.zeros_like(outputs[0][0])
    total_q = np.zeros_like(outputs[0][1])
    for z_i, z_q in outputs:
        total_i = total_i + z_i
        total_q = total_q + z_q
    dac_i, clip_i = saturate(round_shift(total_i, shift), 14)
    dac_q, clip_q = saturate(round_shift(total_q, shift), 14)
    return dac_i, dac_q, clip_i or clip_q


def dcss_sections(lanes, settings, length=SECTION_LEN, order=ORDER):
    """Sections 0 to 3 have slot s alone, section 4 all slots."""
    streams = [lane_samples(words, length) for words in lanes]
    outputs = []
    slot_clip = []
    for slot in settings["slots"]:
        x_i, x_q = crossbar(streams, slot["lane"])
        z_i, z_q, clipped = slot_outputs(x_i, x_q, slot["rate"], order,
                                         slot["down_freq"], slot["up_freq"], slot["coef"])
        outputs.append((z_i, z_q))
        slot_clip.append(clipped)

    sections = []
    dac_clip = []
    for slot in range(SLOT_COUNT):
        dac_i, dac_q, clipped = stack([outputs[slot]], settings["shift"])
        sections.append((dac_i, dac_q))
        dac_clip.append(clipped)
    dac_i, dac_q, clipped = stack(outputs, settings["shift"])
    sections.append((dac_i, dac_q))
    dac_clip.append(clipped)
    return sections, {"slot": slot_clip, "dac": dac_clip, "outputs": outputs}


# ==========================================================================
# Case files
# ==========================================================================

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            values.extend(int(token, 16) for token in line.split())
    return values


def dac_word(dac_i, dac_q):
    return ((int(dac_i) & 0x3FFF) << 14) | (int(dac_q) & 0x3FFF)


def settings_from_writes(writes):
    registers = {}
    for address, data in writes:
        registers[address] = data
    settings = {"frame_len": registers.get(ADDRESS_FRAME_LEN, 0x400) & 0xFFFF,
                "shift": registers.get(ADDRESS_DAC_CTRL, 2) & 0x7,
                "slots": []}
    for slot in range(SLOT_COUNT):
        base = ADDRESS_SLOT + SLOT_STRIDE * slot
        rate = registers.get(base + 4, 2) & 0x1F
        coef_base = ADDRESS_COEF + COEF_STRIDE * slot
        coef = []
        for word in range(2 * rate):
            if coef_base + 4 * word not in registers:
                raise ValueError("slot %d coefficient word %d not written" % (slot, word))
            coef.append(registers[coef_base + 4 * word])
        settings["slots"].append({"lane": (registers.get(base, 0) >> 4) & 0x3,
                                  "rate": rate,
                                  "down_freq": registers.get(base + 8, 0),
                                  "up_freq": registers.get(base + 12, 0),
                                  "coef": coef})
    return settings


def read_case(directory):
    lane_words = read_hex(os.path.join(directory, "lanes.hex"))
    frame = len(lane_words) // LANE_COUNT
    lanes = [lane_words[lane * frame:(lane + 1) * frame] for lane in range(LANE_COUNT)]

    values = read_hex(os.path.join(directory, "regs.hex"))
    writes = []
    for index in range(0, len(values), 2):
        if values[index] == END_ADDRESS:
            break
        writes.append((values[index], values[index + 1]))
    else:
        raise ValueError("regs.hex has no end line")
    settings = settings_from_writes(writes)
    if settings["frame_len"] != frame:
        raise ValueError("FRAME_LEN %d does not match %d words a lane" % (settings["frame_len"], frame))
    return lanes, settings


def check_case(directory, order):
    lanes, settings = read_case(directory)
    expected = read_hex(os.path.join(directory, "expect.hex"))
    sections, _ = dcss_sections(lanes, settings, SECTION_LEN, order)
    model = [dac_word(i, q) for dac_i, dac_q in sections for i, q in zip(dac_i, dac_q)]
    if len(expected) != len(model):
        print("%s: %d expected lines, model has %d" % (directory, len(expected), len(model)))
        return False
    errors = [index for index, (a, b) in enumerate(zip(expected, model)) if a != b]
    if errors:
        first = errors[0]
        print("%s: %d mismatches, first at section %d line %d" %
              (directory, len(errors), first // SECTION_LEN, first % SECTION_LEN))
        return False
    print("%s: %d lines match" % (directory, len(model)))
    return True


# ==========================================================================
# Self-test
# ==========================================================================

SPECIFIED_PRUNING = {
    3: (28, [1, 4, 7, 8, 9, 10, 12]),
    4: (32, [1, 4, 7, 10, 11, 12, 13, 14, 16]),
    5: (36, [0, 4, 8, 10, 13, 14, 15, 16, 17, 17, 20]),
    6: (40, [0, 4, 8, 11, 13, 16, 17, 18, 19, 20, 20, 21, 24]),
}


def literal_cic_decimate(m, rate, order):
    width, discard = gen_tables.pruning(order)
    prune = [0] + discard
    _, shift, _ = cic_shifts(rate, order)
    integrator = [0] * (order + 1)
    previous = [0] * (order + 1)
    output = []
    for n, sample in enumerate(m):
        value = wrap(int(sample) << shift, width)
        for stage in range(1, order + 1):
            value = wrap(integrator[stage] + (value >> (prune[stage] - prune[stage - 1])), width - prune[stage])
            integrator[stage] = value
        if n % rate != rate - 1:
            continue
        for k in range(1, order + 1):
            stage = order + k
            step = value >> (prune[stage] - prune[stage - 1])
            value = wrap(step - previous[k], width - prune[stage])
            previous[k] = step
        output.append(min(max(round_shift(value, width - 16 - prune[2 * order]), -32768), 32767))
    return output


def literal_cic_interpolate(e, rate, order, length):
    width = 16 + 4 * (order - 1)
    _, _, shift = cic_shifts(rate, order)
    previous = [0] * (order + 1)
    integrator = [0] * (order + 1)
    output = []
    for n in range(length):
        value = 0
        index, remainder = divmod(n + 1, rate)
        index -= 5
        if remainder == 0 and 0 <= index < len(e):
            value = int(e[index])
            for k in range(1, order + 1):
                value, previous[k] = wrap(value - previous[k], width), value
        for k in range(1, order + 1):
            integrator[k] = wrap(integrator[k] + value, width)
            value = integrator[k]
        output.append(min(max(round_shift(value, shift), -32768), 32767))
    return output


def selftest():
    failures = []

    def expect(condition, text):
        print("%-60s %s" % (text, "ok" if condition else "FAIL"))
        if not condition:
            failures.append(text)

    # tables
    for order, row in SPECIFIED_PRUNING.items():
        expect(gen_tables.pruning(order) == row, "pruning N=%d matches the specified table" % order)
    expect(all(SINE[m] == -SINE[m + 512] for m in range(512)), "sine halves are mirrored")
    expect(all(SINE[m] == SINE[511 - m] for m in range(256)), "sine quarters are mirrored")
    expect(SINE.max() == 8191 and SINE.min() == -8191 and 0 not in SINE, "sine range 8191 with no zero")
    for rate, gains in ((2, (5, 15, 4)), (5, (12, 8, 9)), (7, (15, 5, 11)), (16, (20, 0, 16))):
        expect(cic_shifts(rate, 5) == gains, "b, G, Su at R=%d" % rate)

    # vector stages against per-cycle recursions
    generator = np.random.default_rng(1)
    for order in (3, 5, 6):
        for rate in (2, 3, 7, 16):
            m = generator.integers(-32768, 32768, 64 * rate)
            m[:16 * rate] = 32767
            vector, _ = cic_decimate(m, rate, order)
            expect(list(vector) == literal_cic_decimate(m, rate, order),
                   "CIC decimator N=%d R=%d matches the recursion" % (order, rate))
            e = generator.integers(-32768, 32768, 40)
            vector, _ = cic_interpolate(e, rate, order, 30 * rate)
            expect(list(vector) == literal_cic_interpolate(e, rate, order, 30 * rate),
                   "CIC interpolator N=%d R=%d matches the recursion" % (order, rate))

    # DC through the slot at R = 16
    rate = 16
    length = 4096
    half = [16384, 16384] + [0] * (2 * rate - 2)
    phase = [16384] * 2 + [0] * (rate - 2)
    coef = join_coef(half, phase + phase)
    x_i = np.full(length, 1000, dtype=np.int64)
    x_q = np.full(length, -700, dtype=np.int64)
    z_i, z_q, clipped = slot_outputs(x_i, x_q, rate, ORDER, 0, 0, coef)
    cosine, sine = int(COSINE[0]), int(SINE[0])
    m_i = round_shift(1000 * cosine - 700 * sine, 10)
    m_q = round_shift(-700 * cosine - 1000 * sine, 10)
    ideal_i = (m_i * cosine - m_q * sine) / 8192
    ideal_q = (m_i * sine + m_q * cosine) / 8192
    settled = slice(length // 2, length)
    expect(not clipped, "DC at R=16 does not clip")
    error = max(np.abs(z_i[settled] - ideal_i).max(), np.abs(z_q[settled] - ideal_q).max())
    expect(error <= 1.5, "DC at R=16 within pruning noise (error %.2f LSB)" % error)
    first = int(np.flatnonzero(z_i)[0])
    expect(first >= 5 * rate - 1, "no output before e[0] at n=%d (first at %d)" % (5 * rate - 1, first))

    # tone moved by the two NCOs
    rate = 4
    length = 8192
    n = np.arange(length)
    down = 1 << 28
    up = (-(3 << 28)) & 0xFFFFFFFF
    x_i = np.round(1500 * np.cos(2 * np.pi * n / 16)).astype(np.int64)
    x_q = np.round(1500 * np.sin(2 * np.pi * n / 16)).astype(np.int64)
    coef = join_coef([8192] * 4 + [0] * 4, [16384] * 2 + [0] * 2 + [0] * 2 + [16384] * 2)
    z_i, z_q, clipped = slot_outputs(x_i, x_q, rate, ORDER, down, up, coef)
    spectrum = np.abs(np.fft.fft((z_i + 1j * z_q)[-4096:]))
    peak = int(np.argmax(spectrum))
    expect(not clipped and peak == 4096 - 768, "tone at 1/16 moved to -3/16 (bin %d)" % peak)

    print("selftest: %s" % ("passed" if not failures else "%d failed" % len(failures)))
    return not failures


# ==========================================================================
# Command line
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Bit-exact model of the DCSS data path.")
    parser.add_argument("--selftest", action="store_true", help="run the sanity checks")
    parser.add_argument("--case", action="append", default=[], help="case folder to check against its expect.hex")
    parser.add_argument("--order", type=int, default=ORDER, help="CIC order N")
    arguments = parser.parse_args()
    if not arguments.selftest and not arguments.case:
        parser.error("nothing to do")

    passed = True
    if arguments.selftest:
        passed = selftest() and passed
    for directory in arguments.case:
        passed = check_case(directory, arguments.order) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
