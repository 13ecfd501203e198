#!/usr/bin/env python3
# ==========================================================================
# metal5_keepout.py: top signal Metal5 near the slots' SRAMs
# ==========================================================================
"""Usage: metal5_keepout.py DEF KEEPOUT
       metal5_keepout.py --spoil DEF KEEPOUT OUT


KEEPOUT lists one box a line (name and four coordinates in database
units), each a spine-side SRAM of a slot grown by the margin. Every Metal5
wire, patch and via landing of the DEF's signal nets is tested against
them. Exit 0 with none inside, 1 with any, 2 on an unreadable input.
--spoil writes a copy of DEF whose first routed net also runs on Metal5
across the first box, for the check's own test.
"""

import re
import sys

VIA_TO_METAL5 = re.compile(r'^(Via4|TopVia1)', re.I)


def boxes_of(path):
    boxes = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            raise ValueError(f'{path}: line not read: {line.strip()}')
        boxes.append((words[0], *map(int, words[1:])))
    if not boxes:
        raise ValueError(f'{path}: no box')
    return boxes


def metal5_shapes(path):
    """Boxes on Metal5 of the signal nets, with the net of each."""
    text = open(path).read()
    match = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, re.S | re.M)
    if not match:
        raise ValueError(f'{path}: no NETS section')
    widths = {'Metal5': 200}
    shapes = []
    for record in match.group(1).split(';'):
        record = record.strip()
        if not record.startswith('-'):
            continue
        net = record.split()[1]
        for segment in re.split(r'\s(?=\+\s*ROUTED|NEW)', record):
            words = re.sub(r'\+\s*ROUTED|NEW', ' ', segment, count=1).split()
            if not words or words[0] != 'Metal5':
                if words and any(VIA_TO_METAL5.match(word) for word in words):
                    points = re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', segment)
                    if points:
                        x, y = points[-1]
                        if x != '*' and y != '*':
                            shapes.append((net, int(x) - 500, int(y) - 500, int(x) + 500, int(y) + 500))
                continue
            half = widths['Metal5'] // 2
            points = []
            last = None
            for x, y in re.findall(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)', segment):
                x = last[0] if x == '*' else int(x)
                y = last[1] if y == '*' else int(y)
                points.append((x, y))
                last = (x, y)
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((net, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
            for dx1, dy1, dx2, dy2 in re.findall(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', segment):
                if last:
                    shapes.append((net, last[0] + int(dx1), last[1] + int(dy1), last[0] + int(dx2), last[1] + int(dy2)))
            if len(points) == 1 and not re.search(r'RECT', segment):
                x, y = points[0]
                shapes.append((net, x - half, y - half, x + half, y + half))
    return shapes


def spoil(def_path, keepout_path, out_path):
    name, x1, y1, x2, y2 = boxes_of(keepout_path)[0]
    text = open(def_path).read()
    nets = text.index('\nNETS ')
    routed = text.index('+ ROUTED', nets)
    end = text.index(';', routed)
    y = (y1 + y2) // 2 // 10 * 10
    wire = f' NEW Metal5 ( {x1 + 1000} {y} ) ( {x2 - 1000} {y} )'
    with open(out_path, 'w') as out:
        out.write(text[:end] + wire + text[end:])
    print(f'metal5_keepout: {out_path} has a Metal5 wire across the keep-out of {name}')
    return 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == '--spoil':
        try:
            return spoil(*sys.argv[2:])
        except (OSError, ValueError) as error:
            print(f'metal5_keepout: {error}', file=sys.stderr)
            return 2
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        boxes = boxes_of(sys.argv[2])
        shapes = metal5_shapes(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f'metal5_keepout: {error}', file=sys.stderr)
        return 2
    inside = []
    for name, bx1, by1, bx2, by2 in boxes:
        for net, x1, y1, x2, y2 in shapes:
            if x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1:
                inside.append((name, net, x1, y1, x2, y2))
    print(f'metal5_keepout: {len(shapes)} Metal5 shapes of signal nets, {len(boxes)} SRAM boxes')
    for name, net, x1, y1, x2, y2 in inside[:20]:
        print(f'FAIL  {net} on Metal5 at {x1} {y1} {x2} {y2} within the keep-out of {name}')
    if inside:
        print(f'FAIL  {len(inside)} Metal5 shapes of the top within 2 um of a slot\'s spine-side SRAM')
        return 1
    print('pass  no Metal5 shape of the top within 2 um of a slot\'s spine-side SRAM')
    return 0


if __name__ == '__main__':
    sys.exit(main())
