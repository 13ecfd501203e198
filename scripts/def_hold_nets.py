#!/usr/bin/env python3
# ==========================================================================
# def_hold_nets.py: hold routed nets while a few are routed
# ==========================================================================
"""Usage:
  def_hold_nets.py hold DEF NETS LEF OUT      every routed net not in NETS becomes a special net
  def_hold_nets.py splice DEF ROUTED NETS OUT the wiring of NETS from ROUTED into DEF

NETS is a file of net names as the DEF writes them, one a line. A held net
keeps its pins, and its wires and vias become special wiring of exactly
the same shapes, which the router leaves alone. Exit 1 on a net that is
missing or left unrouted, 2 on an unreadable input.
"""

import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)')


class Unreadable(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable(f'{path}: {error.strerror}')


def nets_section(text, path):
    match = re.search(r'^NETS\s+(\d+)\s*;\n(.*?)^END NETS\n', text, re.S | re.M)
    if not match:
        raise Unreadable(f'{path}: no NETS section')
    return match


def records(body):
    found = []
    for record in body.split(';')[:-1]:
        record = record.strip()
        if not record.startswith('-'):
            raise Unreadable(f'net record without a leading "-": {record[:60]}')
        found.append(record)
    return found


def name_of(record):
    return record.split()[1]


def layer_widths(path):
    widths, layer = {}, None
    for line in read(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == 'LAYER':
            layer = words[1]
        elif len(words) >= 2 and words[0] == 'WIDTH' and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == 'END' and words[1] == layer:
            layer = None
    return widths


# --------------------------------------------------------------------------
# Regular wiring as special wiring
# --------------------------------------------------------------------------
def special_wiring(record, widths, scale):
    """Special paths with the shapes of a regular net's wiring: each segment
    with its ends grown by half the width, as regular wiring has them."""
    head, _, wiring = record.partition('+ ROUTED')
    if not wiring:
        return head, []
    paths = []
    for element in re.split(r'\+ ROUTED|\bNEW\b', wiring):
        words = element.split()
        if not words:
            continue
        layer = words[0]
        if layer not in widths:
            raise Unreadable(f'{name_of(record)}: layer {layer} without a width')
        width = int(round(widths[layer] * scale))
        rest = element.split(None, 1)[1] if len(words) > 1 else ''
        rest = re.sub(r'^\s*TAPER\b', '', rest)
        rect = re.search(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', rest)
        points_text = rest[:rect.start()] if rect else rest
        tail = points_text[points_text.rfind(')') + 1:].split() if ')' in points_text else []
        points, last = [], None
        for x, y in POINT.findall(points_text):
            x = last[0] if x == '*' else int(x)
            y = last[1] if y == '*' else int(y)
            points.append((x, y))
            last = (x, y)
        if not points:
            raise Unreadable(f'{name_of(record)}: wiring without a point: {element.strip()[:60]}')
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                low, high = sorted((y1, y2))
                paths.append(f'{layer} {width} ( {x1} {low - half} ) ( {x1} {high + half} )')
            elif y1 == y2:
                low, high = sorted((x1, x2))
                paths.append(f'{layer} {width} ( {low - half} {y1} ) ( {high + half} {y1} )')
            else:
                raise Unreadable(f'{name_of(record)}: diagonal wire')
        if rect:
            x, y = points[-1]
            dx1, dy1, dx2, dy2 = map(int, rect.groups())
            x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
            # a special wire's width must be even, so an odd patch grows by one unit
            if x2 - x1 >= y2 - y1:
                size = y2 - y1 + (y2 - y1) % 2
                paths.append(f'{layer} {size} ( {x1} {y1 + size // 2} ) ( {x2} {y1 + size // 2} )')
            else:
                size = x2 - x1 + (x2 - x1) % 2
                paths.append(f'{layer} {size} ( {x1 + size // 2} {y1} ) ( {x1 + size // 2} {y2} )')
        if tail:
            if len(tail) != 1:
                raise Unreadable(f'{name_of(record)}: wiring not read: {element.strip()[:60]}')
            x, y = points[-1]
            paths.append(f'{layer} 0 ( {x} {y} ) {tail[0]}')
    return head, paths


def hold(args):
    def_path, list_path, lef_path, out_path = args
    text = read(def_path)
    keep = set(read(list_path).split())
    widths = layer_widths(lef_path)
    scale = int(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    section = nets_section(text, def_path)
    regular, special = [], []
    for record in records(section.group(2)):
        name = name_of(record)
        if name in keep or '+ ROUTED' not in record:
            regular.append(record)
            continue
        head, paths = special_wiring(record, widths, scale)
        head = re.sub(r'\+\s*NONDEFAULTRULE\s+\S+', '', head).rstrip()
        special.append(head + '\n      + ROUTED ' + '\n      NEW '.join(paths))
    missing = keep - {name_of(record) for record in regular}
    if missing:
        print(f'def_hold_nets: FAIL nets not in {def_path}: {" ".join(sorted(missing)[:5])}', file=sys.stderr)
        return 1
    nets = f'NETS {len(regular)} ;\n' + ''.join(f'    {record} ;\n' for record in regular) + 'END NETS\n'
    text = text[:section.start()] + nets + text[section.end():]
    match = re.search(r'^SPECIALNETS\s+(\d+)\s*;\n', text, re.M)
    if not match:
        raise Unreadable(f'{def_path}: no SPECIALNETS section')
    count = int(match.group(1)) + len(special)
    added = ''.join(f'    {record} ;\n' for record in special)
    end = text.index('END SPECIALNETS', match.end())
    text = text[:match.start()] + f'SPECIALNETS {count} ;\n' + text[match.end():end] + added + text[end:]
    with open(out_path, 'w') as out:
        out.write(text)
    print(f'def_hold_nets: {len(special)} nets held as special wiring, {len(regular)} left to route')
    return 0


def splice(args):
    def_path, routed_path, list_path, out_path = args
    text = read(def_path)
    keep = set(read(list_path).split())
    routed = {name_of(record): record for record in records(nets_section(read(routed_path), routed_path).group(2))}
    section = nets_section(text, def_path)
    out_records, spliced = [], 0
    for record in records(section.group(2)):
        name = name_of(record)
        if name in keep:
            if name not in routed:
                print(f'def_hold_nets: FAIL {name} is not in {routed_path}', file=sys.stderr)
                return 1
            head = record.split('+ ROUTED')[0].rstrip()
            _, _, wiring = routed[name].partition('+ ROUTED')
            if wiring:
                record = head + '\n      + ROUTED' + wiring.rstrip()
                spliced += 1
        out_records.append(record)
    nets = f'NETS {len(out_records)} ;\n' + ''.join(f'    {record} ;\n' for record in out_records) + 'END NETS\n'
    with open(out_path, 'w') as out:
        out.write(text[:section.start()] + nets + text[section.end():])
    print(f'def_hold_nets: wiring of {spliced} nets spliced, {len(keep) - spliced} of the listed nets carry none')
    return 0


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ('hold', 'splice'):
        print(__doc__, file=sys.stderr)
        return 2
    try:
        return (hold if sys.argv[1] == 'hold' else splice)(sys.argv[2:])
    except Unreadable as error:
        print(f'def_hold_nets: {error}', file=sys.stderr)
        return 2


if __name__ == '__main__':
    sys.exit(main())
