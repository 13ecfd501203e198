#!/usr/bin/env python3
# ==========================================================================
# sp_schedule.py: single-port state memory schedules of the derivative
# ==========================================================================
"""Cycle model of both filters' state memories on one port.

check     every R from 2 to 16 and every CIC order from 3 to 5: no cycle
          both reads and writes, every read finds the word of the filter
          equations, and no held word is lost; exits 1 on a fault
table R   the cycle table of one frame at rate R, as reStructuredText
spoil     the same check with one write moved into a read cycle, which
          must fail (exit 1)
"""

import sys

LATENCY = 40
TAP_DELAY = 4


def starts(order):
    filter_start = LATENCY - 12 - 2 * order
    return filter_start, filter_start + TAP_DELAY, filter_start - 4 - 2 * order


def replay_cycles(rate, lead):
    length = 2 * rate
    first = (rate - lead) % length
    second = (-lead) % length
    first = max(first, 2)
    second = max(second, 2)
    if second == first:
        second = first + 1
    return first, second


class Fault(Exception):
    pass


def decimator(rate, order, cycles, spoil=False, trace=None, frame=8):
    """Cycle t counts from 0 in the cycle after x[0]; c[n] leaves the CIC
    in cycle 2N + 2 + (n + 1) R."""
    filter_start, _, lead = starts(order)
    frame0 = filter_start - 1
    length = 2 * rate
    slots = replay_cycles(rate, lead)
    arrival = {2 * order + 2 + (n + 1) * rate: n for n in range(cycles)}
    trace_frame = frame
    memory = {}
    held = []
    deepest = 0
    kept = {}
    moved = False
    for t in range(cycles):
        read = None
        frame = cycle = None
        if t >= frame0:
            frame, cycle = divmod(t - frame0, length)
            written = min(2 * frame, 32)
            word = 2 * frame - 1 - cycle
            if cycle < written:
                if cycle in slots:
                    if kept.get((frame - 1, cycle - 2)) != word:
                        raise Fault(f"R={rate} N={order} t={t}: replay in cycle {cycle} lacks c[{word}]")
                    kept[(frame, cycle)] = word
                else:
                    read = word
                    if memory.get(word % 256) != word:
                        raise Fault(f"R={rate} N={order} t={t}: read of c[{word}] before its write")
                    kept[(frame, cycle)] = word
        store = None
        if held and (read is None or (spoil and not moved and frame is not None and frame > 3)):
            if read is not None:
                moved = True
                raise Fault(f"R={rate} N={order} t={t}: write of c[{held[0]}] in a read cycle")
            store = held.pop(0)
            memory[store % 256] = store
        if t in arrival:
            held.append(arrival[t])
        deepest = max(deepest, len(held))
        if deepest > 2:
            raise Fault(f"R={rate} N={order} t={t}: {len(held)} words held")
        if trace is not None and frame == trace_frame:
            trace.append((cycle, read, cycle in slots, store, arrival.get(t)))
    return deepest, slots


def interpolator(rate, order, cycles, trace=None, frame=8):
    """d from decimating frame f reaches the interpolating filter in the
    last cycle of its frame f and goes to address f."""
    _, interp_start, _ = starts(order)
    frame0 = interp_start - 1
    length = 2 * rate
    memory = {}
    held = None
    trace_frame = frame
    for t in range(cycles):
        if t < frame0:
            continue
        frame, cycle = divmod(t - frame0, length)
        half, j = divmod(cycle, rate)
        written = min(frame, 16)
        read = None
        if j < written:
            address = frame - 1 - j
            if j == 0:
                if held != address:
                    raise Fault(f"R={rate} t={t}: held word is not address {address}")
            else:
                read = address
                if memory.get(address % 256) != address:
                    raise Fault(f"R={rate} t={t}: read of address {address} before its write")
        store = None
        if cycle == 0 and frame >= 1:
            if read is not None:
                raise Fault(f"R={rate} t={t}: write in a read cycle")
            store = frame - 1
            memory[store % 256] = store
        if cycle == length - 1:
            held = frame
        if trace is not None and frame == trace_frame:
            trace.append((cycle, read, j == 0 and j < written, store, frame if cycle == length - 1 else None))
    return 1


def check(spoil=False):
    faults = 0
    for order in range(3, 6):
        for rate in range(2, 17):
            try:
                deepest, slots = decimator(rate, order, 40 * rate + 400, spoil=spoil)
                interpolator(rate, order, 40 * rate + 400)
                if order == 3:
                    print(f"R={rate:2d} N={order}: replay cycles {slots[0]:2d} {slots[1]:2d}, "
                          f"at most {deepest} sample(s) held")
            except Fault as fault:
                faults += 1
                print(f"FAULT {fault}")
    try:
        decimator(2, 6, 200)
        print("order 6 passed, which the schedule does not claim")
    except Fault as fault:
        print(f"order 6 is not supported: {fault}")
    print("SCHEDULE CHECK", "FAIL" if faults else "PASS", f"({faults} faults)")
    return 1 if faults else 0


def table(rate, frame=20):
    """One steady frame of both filters at CIC order 3."""
    _, _, lead = starts(3)
    slots = replay_cycles(rate, lead)
    dec = []
    decimator(rate, 3, (frame + 2) * 2 * rate + 40, trace=dec, frame=frame)
    inter = []
    interpolator(rate, 3, (frame + 2) * 2 * rate + 40, trace=inter, frame=frame)
    head = ("Cycle", "Decimating port", "Decimating product", "CIC output",
            "Interpolating port", "Interpolating product")
    rows = []
    for (cycle, read, replay, store, arrived), (_, iread, ireplay, istore, iarrived) in zip(dec, inter):
        word = 2 * frame - 1 - cycle
        if replay:
            source = f"c[{word}], r{slots.index(cycle)}"
        else:
            source = f"c[{word}], port"
        port = f"read c[{read}]" if read is not None else (
            f"write c[{store}] from h{store % 2}" if store is not None else "idle")
        sample = f"c[{arrived}] to h{arrived % 2}" if arrived is not None else ""
        half, j = divmod(cycle, rate)
        iword = frame - 2 - j
        isource = f"d[{iword}], newest" if ireplay else f"d[{iword}], port"
        iport = f"read d[{iread - 1}]" if iread is not None else (
            f"write d[{istore - 1}] from newest" if istore is not None else "idle")
        rows.append((str(cycle), port, source, sample, iport, isource))
    widths = [max(len(h), max(len(r[i]) for r in rows)) for i, h in enumerate(head)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
    print(rule)
    for r in rows:
        print("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    if len(sys.argv) >= 2 and sys.argv[1] == "check":
        sys.exit(check())
    if len(sys.argv) >= 2 and sys.argv[1] == "spoil":
        sys.exit(check(spoil=True))
    if len(sys.argv) >= 3 and sys.argv[1] == "table":
        sys.exit(table(int(sys.argv[2])))
    print(__doc__)
    sys.exit(2)
