#!/usr/bin/env python3
# ==========================================================================
# sp_top_pin_list.py: the top's released ports on the derivative's outline
# ==========================================================================
# Reads the top's pin list of scripts/g150_pin_list.py and writes it for a
# new outline. Every port keeps its edge, layer, shape and order along the
# edge. On the south and north edges a port keeps its offset from the west
# edge of its slot column up to the end of the slot's port span, which the
# derivative's slot keeps, so the top's scan ports stay under the slots'
# own; elsewhere the edge is stretched between the floorplan's region
# edges. West-edge lane ports keep their distance from the PLL keep-out and
# the DAC ports theirs from the die's middle, in whole tracks. Exits 2 on a
# port outside the released rules' spans.
import argparse
import math
import sys

PITCH_X = 0.48
PITCH_Y = 0.42
CLEARANCE = 20.0
DAC_SPAN = 150.0


def pair(text):
    old, new = (float(v) for v in text.split(","))
    return old, new


def outline(width, height, west, slot, channel, margin, span):
    keepout = height / 5.0
    column0 = margin + west
    column1 = column0 + slot + channel
    return {
        "width": width,
        "height": height,
        "keepout_bottom": (height - keepout) / 2.0,
        "keepout_top": (height + keepout) / 2.0,
        "middle": height / 2.0,
        "channel": (column0 + slot, column1),
        "ahb_left": column1 + slot + CLEARANCE,
        "anchors": [0.0, keepout + CLEARANCE, column0, column0 + span, column0 + slot,
                    column0 + slot + channel / 2.0, column1, column1 + span, column1 + slot,
                    column1 + slot + CLEARANCE, width - CLEARANCE, width],
    }


def stretch(x, old, new):
    for i in range(len(old) - 1):
        if old[i] <= x <= old[i + 1]:
            return new[i] + (x - old[i]) * (new[i + 1] - new[i]) / (old[i + 1] - old[i])
    raise ValueError(x)


def snap(value, pitch):
    return round(value / pitch) * pitch


def main():
    parser = argparse.ArgumentParser(description="top pin list on a new outline")
    parser.add_argument("list")
    parser.add_argument("--width", type=pair, required=True, help="die width, released,new")
    parser.add_argument("--height", type=pair, required=True, help="die height, released,new")
    parser.add_argument("--west", type=pair, required=True, help="west region, released,new")
    parser.add_argument("--slot", type=pair, required=True, help="slot width, released,new")
    parser.add_argument("--channel", type=pair, required=True, help="column channel, released,new")
    parser.add_argument("--margin", type=float, required=True, help="core's west margin")
    parser.add_argument("--span", type=float, required=True, help="slot's port span end (its core_clk)")
    args = parser.parse_args()

    old = outline(args.width[0], args.height[0], args.west[0], args.slot[0], args.channel[0], args.margin, args.span)
    new = outline(args.width[1], args.height[1], args.west[1], args.slot[1], args.channel[1], args.margin, args.span)
    for name, geometry in (("released", old), ("new", new)):
        anchors = geometry["anchors"]
        if any(b <= a for a, b in zip(anchors, anchors[1:])):
            print(f"sp_top_pin_list: the {name} regions overlap", file=sys.stderr)
            return 2

    rows = []
    for line in open(args.list):
        if not line.strip() or line.startswith("#"):
            continue
        name, layer, *box = line.rstrip("\n").split("\t")
        x0, y0, x1, y1 = (float(v) for v in box)
        if abs(y0) < 1e-6:
            edge = "south"
        elif abs(y1 - old["height"]) < 1e-6:
            edge = "north"
        elif abs(x0) < 1e-6:
            edge = "west"
        elif abs(x1 - old["width"]) < 1e-6:
            edge = "east"
        else:
            print(f"sp_top_pin_list: port {name} lies on no edge", file=sys.stderr)
            return 2
        rows.append([name, layer, edge, x0, y0, x1, y1])

    # South and north edges
    for edge in ("south", "north"):
        ports = sorted((r for r in rows if r[2] == edge), key=lambda r: r[3])
        gaps = [b[3] - a[3] for a, b in zip(ports, ports[1:])]
        least = min(gaps) if gaps else 0.0
        last = -math.inf
        for row in ports:
            half = (row[5] - row[3]) / 2.0
            centre = snap(stretch(row[3] + half, old["anchors"], new["anchors"]), PITCH_X)
            centre = max(centre, last + least)
            last = centre
            row[3], row[5] = centre - half, centre + half
            if edge == "north":
                depth = row[6] - row[4]
                row[4], row[6] = new["height"] - depth, new["height"]

    # West and east edges, in whole tracks away from the keep-out
    below = math.floor((new["keepout_bottom"] - old["keepout_bottom"]) / PITCH_Y) * PITCH_Y
    above = math.ceil((new["keepout_top"] - old["keepout_top"]) / PITCH_Y) * PITCH_Y
    middle = round((new["middle"] - old["middle"]) / PITCH_Y) * PITCH_Y
    for row in rows:
        if row[2] == "west":
            shift = below if row[4] < old["middle"] else above
        elif row[2] == "east":
            shift = middle
            row[3], row[5] = row[3] + new["width"] - old["width"], new["width"]
        else:
            continue
        row[4], row[6] = row[4] + shift, row[6] + shift

    # Released rules on the new outline, on the ports' centres
    failed = []
    for name, layer, edge, x0, y0, x1, y1 in rows:
        x, y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
        if name == "core_clk":
            ok = new["channel"][0] <= x <= new["channel"][1]
        elif edge == "south":
            ok = new["anchors"][1] <= x <= new["width"] - CLEARANCE
        elif edge == "north":
            ok = new["ahb_left"] <= x <= new["width"] - CLEARANCE
        elif edge == "west" and name.startswith(("lane0_", "lane1_")):
            ok = new["keepout_top"] + CLEARANCE <= y <= new["height"] - CLEARANCE
        elif edge == "west":
            ok = CLEARANCE <= y <= new["keepout_bottom"] - CLEARANCE
        else:
            ok = new["middle"] - DAC_SPAN <= y <= new["middle"] + DAC_SPAN
        if not ok:
            failed.append(name)
    if failed:
        print(f"sp_top_pin_list: ports outside their span: {' '.join(failed[:10])}", file=sys.stderr)
        return 2

    print(f"# generated by scripts/sp_top_pin_list.py from {' '.join(sys.argv[1:])}")
    for name, layer, edge, x0, y0, x1, y1 in rows:
        print(f"{name}\t{layer}\t{x0:.3f}\t{y0:.3f}\t{x1:.3f}\t{y1:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
