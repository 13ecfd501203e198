#!/usr/bin/env python3
# ==========================================================================
# g150_classes.py: setup paths grouped into path classes
# ==========================================================================
# A class is a start group and an end group (instance paths without bit
# indices). Shares of the worst path: launch, other cells, wires, setup,
# and clock skew (capture less launch latency, after pessimism removal).
USAGE = "usage: g150_classes.py REPORT [LABEL]"
import re
import sys


def group(name):
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\.g_[a-z_]+\[\d+\]", ".g_*", name)
    return name


def parse(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \(", block, re.M)
        if not slack:
            raise ValueError(f"no slack for {start} -> {end}")
        lines = block.splitlines()
        rows = []
        for line in lines:
            m = re.match(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)", line)
            if m:
                rows.append((float(m.group(2)), float(m.group(3)), m.group(5), m.group(6)))
            elif "data arrival time" in line and not rows_marker(rows):
                rows.append(("ARRIVAL",))
        # split into launch clock, data, capture clock at the launch register
        try:
            arrival_at = rows.index(("ARRIVAL",))
        except ValueError:
            raise ValueError(f"no data arrival for {start} -> {end}")
        launch = rows[:arrival_at]
        capture = rows[arrival_at + 1:]
        # first data row: the start pin (a clock pin or a port)
        start_inst = start
        first = None
        for i, row in enumerate(launch):
            if row[2].rsplit("/", 1)[0] == start_inst or row[2] == start_inst:
                first = i
                break
        if first is None:
            raise ValueError(f"no start row for {start}")
        clock_launch = launch[first][1] if "/" in launch[first][2] else 0.0
        data = launch[first + 1:]
        cells = [r for r in data if r[3] and is_output(r)]
        launch_delay = data[0][0] if data else 0.0
        cell_delay = sum(r[0] for r in data[1:] if is_output(r))
        wire_delay = sum(r[0] for r in data if not is_output(r))
        end_pin = capture[-1] if capture else None
        clock_capture = None
        for r in capture:
            if r[2].rsplit("/", 1)[0] == end:
                clock_capture = r[1]
        period = capture[0][1] if capture else 0.0
        crpr = re.search(r"^\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism", block, re.M)
        crpr = float(crpr.group(1)) if crpr else 0.0
        setup = re.search(r"^\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s+library setup time", block, re.M)
        setup = -float(setup.group(1)) if setup else 0.0
        skew = None
        if clock_capture is not None:
            base = re.search(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)", "\n".join(
                lines[[i for i, l in enumerate(lines) if "data arrival time" in l][0]:]), re.M)
            edge = float(base.group(2)) if base else 0.0
            skew = (clock_capture - edge) - clock_launch + crpr
        paths.append(dict(start=start, end=end, slack=float(slack.group(1)), depth=max(len(cells) - 1, 0),
                          launch=launch_delay, cells=cell_delay, wires=wire_delay, setup=setup, skew=skew))
    return paths


def rows_marker(rows):
    return ("ARRIVAL",) in rows


def is_output(row):
    pin = row[2].rsplit("/", 1)[-1]
    return pin in ("X", "Y", "Q", "Q_N", "GCLK") or re.match(r"[AB]_DOUT", pin) is not None


def main():
    if len(sys.argv) < 2:
        print(USAGE)
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"g150_classes: {error}")
        return 2
    label = sys.argv[2] if len(sys.argv) > 2 else sys.argv[1]
    if "Startpoint:" not in text and "No paths found" not in text:
        print(f"g150_classes: {sys.argv[1]} holds no path report")
        return 2
    try:
        paths = parse(text)
    except (ValueError, IndexError, AttributeError) as error:
        print(f"g150_classes: {sys.argv[1]}: {error}")
        return 2
    classes = {}
    for path in paths:
        key = (group(path["start"]), group(path["end"]))
        entry = classes.setdefault(key, dict(count=0, worst=None))
        entry["count"] += 1
        if entry["worst"] is None or path["slack"] < entry["worst"]["slack"]:
            entry["worst"] = path
    print(f"# {label}: {len(paths)} endpoints in {len(classes)} classes")
    print("slack\tends\tdepth\tlaunch\tcells\twires\tsetup\tskew\tstart group\tend group")
    for (start, end), entry in sorted(classes.items(), key=lambda item: item[1]["worst"]["slack"]):
        w = entry["worst"]
        skew = f"{w['skew']:+.3f}" if w["skew"] is not None else "--"
        print(f"{w['slack']:+.3f}\t{entry['count']}\t{w['depth']}\t{w['launch']:.3f}\t{w['cells']:.3f}\t"
              f"{w['wires']:.3f}\t{w['setup']:.3f}\t{skew}\t{start}\t{end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
