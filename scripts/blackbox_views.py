#!/usr/bin/env python3
# ==========================================================================
# blackbox_views.py: LEF and Liberty of the lane PHY and PLL
# ==========================================================================
"""Usage: blackbox_views.py [--out DIR] [--kit-lib DIR] [--config CONFIG]

Writes lane_phy.lef and lane_pll.lef, and lane_phy_CORNER.lib and
lane_pll_CORNER.lib for the slow, typ and fast corners, into DIR. The PLL's
outline follows the keep-out that the top's floorplan derives from
DIE_AREA and CORE_AREA in CONFIG. Each Liberty header takes its units,
thresholds and operating conditions from the kit's standard-cell Liberty
of the same corner in the folder given by --kit-lib.
"""

import argparse
import math
import os
import re
import sys
from fractions import Fraction

DBU = 1000
SITE = 480
ROW = 3780
TRACK = 420

# ==========================================================================
# Keep-out and PLL placement
# ==========================================================================


def dbu(text):
    """Microns as written to database units; off the 1 nm grid is an error."""
    value = Fraction(text) * DBU
    if value.denominator != 1:
        sys.exit(f'blackbox_views.py: {text} um is off the 1 nm grid')
    return int(value)


def um(value):
    return f'{value / DBU:.3f}'.rstrip('0').rstrip('.')


def read_areas(config):
    text = open(config).read()
    areas = []
    for name in ('DIE_AREA', 'CORE_AREA'):
        match = re.search(r'^\s*export\s+' + name + r'\s*[:?]?=\s*(.+?)\s*$', text, re.M)
        if not match or len(match.group(1).split()) != 4:
            sys.exit(f'blackbox_views.py: no four-value {name} in {config}')
        areas.append([dbu(value) for value in match.group(1).split()])
    return areas


def keepout_box(config):
    """The top's PLL keep-out as dcss_floorplan.tcl draws it, in database units."""
    die, core = read_areas(config)
    height = die[3] - die[1]
    side = Fraction(height, 5)
    bottom = die[1] + (height - side) / 2
    top = bottom + side
    right = die[0] + math.ceil(side / SITE) * SITE
    bottom = core[1] + math.floor((bottom - core[1]) / ROW) * ROW
    top = core[1] + math.ceil((top - core[1]) / ROW) * ROW
    return (die[0], bottom, right, top)


def pll_placement(keepout):
    """Origin and size of the PLL in the top's frame, orientation N.

    The PLL lies on the die edge and keeps one row from the top's cells on
    the north and south and eight sites on the east, so that its own shapes
    keep their spacing. The cells in the rows along the keep-out reach
    0.22 um into it with their Metal1 rails.
    """
    left, bottom, right, top = keepout
    return (left, bottom + ROW), (right - left - 8 * SITE, top - bottom - 2 * ROW)


# ==========================================================================
# Shapes
# ==========================================================================

# The top's TopMetal2 straps, horizontal across the whole die (dcss_pdn.tcl)
STRAP_WIDTH = 6000
STRAP_PITCH = 60000
STRAP_FIRST = {'VSS': 31340, 'VDD': 61340}

# Signal pins and obstructions
PIN_LAYER = 'Metal3'
PIN_WIDTH = 400
PIN_LENGTH = 1000
PIN_CLEARANCE = 420
OBS_LAYERS = ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1')


def subtract(outline, holes):
    """Rectangles that cover outline less the holes, in vertical slabs."""
    x0, y0, x1, y1 = outline
    holes = [(max(h[0], x0), max(h[1], y0), min(h[2], x1), min(h[3], y1)) for h in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    edges = sorted({x0, x1} | {h[0] for h in holes} | {h[2] for h in holes})
    rects = []
    for left, right in zip(edges, edges[1:]):
        y = y0
        for bottom, top in sorted((h[1], h[3]) for h in holes if h[0] < right and h[2] > left):
            if bottom > y:
                rects.append((left, y, right, bottom))
            y = max(y, top)
        if y < y1:
            rects.append((left, y, right, y1))
    return rects


def edge_pin(name, direction, use, edge, y, width):
    """A signal pin on the west or east edge, centred on y."""
    x0 = 0 if edge == 'west' else width - PIN_LENGTH
    rect = (x0, y - PIN_WIDTH // 2, x0 + PIN_LENGTH, y + PIN_WIDTH // 2)
    if y % TRACK:
        sys.exit(f'blackbox_views.py: pin {name} is off the {um(TRACK)} um track grid')
    return {'name': name, 'direction': direction, 'use': use, 'shapes': [(PIN_LAYER, rect)]}


def supply_pins(straps, width):
    """VDD and VSS pins on TopMetal2 across the outline, from (net, bottom) pairs."""
    pins = []
    for net, use in (('VDD', 'POWER'), ('VSS', 'GROUND')):
        shapes = [('TopMetal2', (0, bottom, width, bottom + STRAP_WIDTH)) for name, bottom in straps if name == net]
        pins.append({'name': net, 'direction': 'INOUT', 'use': use, 'shapes': shapes})
    return pins


def macro(name, width, height, signals, straps):
    """Outline, pins and obstructions of one black box.

    Every layer up to TopMetal1 is closed over the outline, with room
    left round the signal pins. TopMetal2 holds only the supply pins,
    under the top's straps, and is otherwise the top's.
    """
    outline = (0, 0, width, height)
    supplies = supply_pins(straps, width)
    clearances = [(r[0] - PIN_CLEARANCE, r[1] - PIN_CLEARANCE, r[2] + PIN_CLEARANCE, r[3] + PIN_CLEARANCE)
                  for pin in signals for layer, r in pin['shapes']]
    obstructions = {}
    for layer in OBS_LAYERS:
        obstructions[layer] = subtract(outline, clearances) if layer == PIN_LAYER else [outline]
    return {'name': name, 'size': (width, height), 'pins': signals + supplies, 'obs': obstructions}


# ==========================================================================
# Lane PHY
# ==========================================================================
# The PHY sits west of the block, its word, clock and reset outputs on its
# east edge. Its supply straps lie on the top's 30 um pattern and are
# symmetric about its middle, so a PHY placed N or MX with its origin at
# y = 60 k + 30.62 um in the block's frame meets the block's TopMetal2 straps
# continued westward.

PHY_WIDTH = 500 * SITE
PHY_HEIGHT = 48 * ROW
PHY_STRAPS = [('VDD', 30720), ('VSS', 60720), ('VDD', 90720), ('VSS', 120720), ('VDD', 150720)]


def lane_phy():
    east = ['lane_rst_n'] + [f'lane_i[{bit}]' for bit in range(12)] + ['lane_clk', 'lane_frame', 'lane_valid'] \
        + [f'lane_q[{bit}]' for bit in range(12)]
    signals = [edge_pin('pll_clk', 'INPUT', 'CLOCK', 'east', 24 * TRACK, PHY_WIDTH)]
    for index, name in enumerate(east):
        use = 'CLOCK' if name == 'lane_clk' else 'SIGNAL'
        signals.append(edge_pin(name, 'OUTPUT', use, 'east', (131 + 6 * index) * TRACK, PHY_WIDTH))
    signals.append(edge_pin('rx_p', 'INPUT', 'SIGNAL', 'west', 221 * TRACK, PHY_WIDTH))
    signals.append(edge_pin('rx_n', 'INPUT', 'SIGNAL', 'west', 211 * TRACK, PHY_WIDTH))
    straps = [(net, centre - STRAP_WIDTH // 2) for net, centre in PHY_STRAPS]
    return macro('lane_phy', PHY_WIDTH, PHY_HEIGHT, signals, straps)


# ==========================================================================
# PLL
# ==========================================================================
# Clock pins on the west edge, toward the PHYs: lanes 0 and 1 at the north
# end, lanes 2 and 3 at the south end, the reference in the middle.

PLL_PINS = [('phy_clk0', 'OUTPUT', 808), ('phy_clk1', 'OUTPUT', 784), ('ref_clk', 'INPUT', 427),
            ('phy_clk2', 'OUTPUT', 71), ('phy_clk3', 'OUTPUT', 47)]


def pll_straps(origin_y, height):
    """The top's straps that lie wholly over the PLL, as (net, bottom) in its frame."""
    straps = []
    for net, first in STRAP_FIRST.items():
        steps = math.ceil((origin_y + STRAP_WIDTH // 2 - first) / STRAP_PITCH)
        centre = first + steps * STRAP_PITCH
        while centre + STRAP_WIDTH // 2 <= origin_y + height:
            straps.append((net, centre - STRAP_WIDTH // 2 - origin_y))
            centre += STRAP_PITCH
    return sorted(straps, key=lambda strap: strap[1])


def lane_pll(config):
    (x, y), (width, height) = pll_placement(keepout_box(config))
    if y % TRACK:
        sys.exit(f'blackbox_views.py: PLL origin {um(y)} um is off the {um(TRACK)} um track grid')
    signals = [edge_pin(name, direction, 'CLOCK', 'west', track * TRACK, width)
               for name, direction, track in PLL_PINS]
    straps = pll_straps(y, height)
    if {net for net, bottom in straps} != {'VDD', 'VSS'}:
        sys.exit('blackbox_views.py: the PLL outline lies under no VDD or no VSS strap')
    return macro('lane_pll', width, height, signals, straps)


# ==========================================================================
# LEF
# ==========================================================================

def write_lef(path, cell):
    name = cell['name']
    width, height = cell['size']
    lines = ['# generated by scripts/blackbox_views.py', 'VERSION 5.8 ;', 'BUSBITCHARS "[]" ;',
             'DIVIDERCHAR "/" ;', '', 'UNITS', f'  DATABASE MICRONS {DBU} ;', 'END UNITS', '',
             f'MACRO {name}', '  CLASS BLOCK ;', f'  FOREIGN {name} 0 0 ;', '  ORIGIN 0 0 ;',
             f'  SIZE {um(width)} BY {um(height)} ;', '  SYMMETRY X Y ;']
    for pin in cell['pins']:
        lines += [f'  PIN {pin["name"]}', f'    DIRECTION {pin["direction"]} ;', f'    USE {pin["use"]} ;']
        lines.append('    PORT')
        layer = None
        for shape_layer, rect in pin['shapes']:
            if shape_layer != layer:
                layer = shape_layer
                lines.append(f'      LAYER {layer} ;')
            lines.append('        RECT ' + ' '.join(um(value) for value in rect) + ' ;')
        lines += ['    END', f'  END {pin["name"]}']
    lines.append('  OBS')
    for layer, rects in cell['obs'].items():
        lines.append(f'    LAYER {layer} ;')
        lines += ['      RECT ' + ' '.join(um(value) for value in rect) + ' ;' for rect in rects]
    lines += ['  END', f'END {name}', '', 'END LIBRARY', '']
    with open(path, 'w') as out:
        out.write('\n'.join(lines))


# ==========================================================================
# Liberty
# ==========================================================================

CORNERS = {
    'slow': ('sg13g2_stdcell_slow_1p08V_125C.lib', '1.08', '125'),
    'typ':  ('sg13g2_stdcell_typ_1p20V_25C.lib',   '1.2',  '25'),
    'fast': ('sg13g2_stdcell_fast_1p32V_m40C.lib', '1.32', '-40'),
}

HEADER = ('delay_model', 'time_unit', 'voltage_unit', 'current_unit', 'pulling_resistance_unit',
          'leakage_power_unit', 'capacitive_load_unit', 'input_threshold_pct_rise',
          'input_threshold_pct_fall', 'output_threshold_pct_rise', 'output_threshold_pct_fall',
          'slew_lower_threshold_pct_rise', 'slew_lower_threshold_pct_fall',
          'slew_upper_threshold_pct_rise', 'slew_upper_threshold_pct_fall', 'slew_derate_from_library',
          'nom_process', 'nom_temperature', 'nom_voltage', 'default_operating_conditions')

# Lane word outputs against lane_clk: delay and transition at no load (ns)
# and their rise per pF of load. The slowest value, at the largest load in
# the slow corner, and the fastest, at no load in the fast corner, each keep
# WORD_MARGIN inside the block's lane input budget for the wire to its
# ports and the chip's clock balance.
LOADS = (0.001, 0.01, 0.02, 0.05, 0.1, 0.2)
WORD_DELAY = {'slow': (2.20, 2.0), 'typ': (1.50, 1.4), 'fast': (0.90, 1.0)}
WORD_TRANSITION = {'slow': (0.08, 3.0), 'typ': (0.06, 2.2), 'fast': (0.05, 1.6)}
LANE_BUDGET = (0.5, 3.0)
WORD_MARGIN = 0.4

# Pin loads and limits (pF)
CLOCK_INPUT_CAP = 0.015
LINE_INPUT_CAP = 0.050
WORD_MAX_CAP = LOADS[-1]
SOURCE_MAX_CAP = 0.5


def kit_header(path, voltage, temperature):
    """Top-level attributes and operating conditions of a kit Liberty."""
    text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
    library = re.search(r'\blibrary\s*\(([^)]*)\)\s*\{', text)
    cell = re.search(r'\n\s*cell\s*\(', text)
    if not library or not cell:
        sys.exit(f'blackbox_views.py: no library header in {path}')
    head = text[library.end():cell.start()]
    conditions = re.search(r'\boperating_conditions\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}', head)
    if not conditions:
        sys.exit(f'blackbox_views.py: no operating_conditions in {path}')
    head = head[:conditions.start()] + head[conditions.end():]
    head = re.sub(r'\b\w+\s*\([^()]*\)\s*\{[^{}]*(\{[^{}]*\}[^{}]*)*\}', '', head)
    values = {}
    for name in HEADER:
        simple = re.search(r'^\s*' + name + r'\s*:\s*([^;]+?)\s*;', head, re.M)
        complex_ = re.search(r'^\s*' + name + r'\s*\(([^)]*)\)\s*;', head, re.M)
        if simple:
            values[name] = simple.group(1)
        elif complex_:
            values[name] = '(' + complex_.group(1).replace(' ', '') + ')'
        else:
            sys.exit(f'blackbox_views.py: no {name} in {path}')
    fields = dict(re.findall(r'(\w+)\s*:\s*([^;]+?)\s*;', conditions.group(2)))
    expected = {'time_unit': '"1ns"', 'capacitive_load_unit': '(1,pf)'}
    for name, value in expected.items():
        if values[name].lower() != value:
            sys.exit(f'blackbox_views.py: {path} has {name} {values[name]}, the views are written in {value}')
    if float(fields.get('voltage', 'nan')) != float(voltage) or float(fields.get('temperature', 'nan')) != float(temperature):
        sys.exit(f'blackbox_views.py: {path} is not the {voltage} V {temperature} C corner')
    if values['default_operating_conditions'].strip('"') != conditions.group(1):
        sys.exit(f'blackbox_views.py: {path} defaults to other operating conditions')
    return values, conditions.group(1), fields


def table(base, slope):
    return [round(base + slope * load, 4) for load in LOADS]


def check_budget():
    """The word arcs of every corner against the lane input budget."""
    earliest = min(min(table(*WORD_DELAY[corner])) for corner in CORNERS)
    latest = max(max(table(*WORD_DELAY[corner])) for corner in CORNERS)
    if earliest < LANE_BUDGET[0] + WORD_MARGIN or latest > LANE_BUDGET[1] - WORD_MARGIN:
        sys.exit(f'blackbox_views.py: word arcs span {earliest} to {latest} ns, outside '
                 f'{LANE_BUDGET[0]} to {LANE_BUDGET[1]} ns less {WORD_MARGIN} ns each side')


def values_line(numbers):
    return 'values ("' + ', '.join(f'{number:g}' for number in numbers) + '");'


def liberty_header(cell, corner, header, condition_name, conditions):
    lines = [f'/* generated by scripts/blackbox_views.py: {cell}, {corner} corner */',
             f'library ({cell}_{condition_name.split("_", 2)[-1]}) {{']
    for name in HEADER:
        if name == 'capacitive_load_unit':
            lines.append(f'  {name} {header[name]};')
        elif name != 'default_operating_conditions':
            lines.append(f'  {name} : {header[name]};')
    lines.append(f'  operating_conditions ({condition_name}) {{')
    lines += [f'    {name} : {value};' for name, value in conditions.items()]
    lines += ['  }', f'  default_operating_conditions : {condition_name};',
              f'  voltage_map (VDD, {conditions["voltage"]});', '  voltage_map (VSS, 0);', '']
    return lines


def cell_header(cell, width, height):
    return [f'  cell ({cell}) {{', f'    area : {width * height / DBU ** 2:.4f};', '    is_macro_cell : true;',
            '    dont_use : true;', '    dont_touch : true;', '    interface_timing : true;',
            '    pg_pin (VDD) {', '      pg_type : primary_power;', '      voltage_name : VDD;', '    }',
            '    pg_pin (VSS) {', '      pg_type : primary_ground;', '      voltage_name : VSS;', '    }']


def input_pin(name, capacitance, clock=False):
    lines = [f'    pin ({name}) {{', '      direction : input;']
    if clock:
        lines.append('      clock : true;')
    return lines + [f'      capacitance : {capacitance};', '    }']


def output_pin(name, max_capacitance):
    return [f'    pin ({name}) {{', '      direction : output;', f'      max_capacitance : {max_capacitance};', '    }']


def phy_liberty(path, corner, header, condition_name, conditions):
    lines = liberty_header('lane_phy', corner, header, condition_name, conditions)
    lines += ['  lu_table_template (output_load) {', '    variable_1 : total_output_net_capacitance;',
              '    index_1 ("' + ', '.join(f'{load:g}' for load in LOADS) + '");', '  }',
              '  type (lane_word) {', '    base_type : array;', '    data_type : bit;', '    bit_width : 12;',
              '    bit_from : 11;', '    bit_to : 0;', '    downto : true;', '  }', '']
    lines += cell_header('lane_phy', PHY_WIDTH, PHY_HEIGHT)
    lines += input_pin('pll_clk', CLOCK_INPUT_CAP, clock=True)
    lines += input_pin('rx_p', LINE_INPUT_CAP) + input_pin('rx_n', LINE_INPUT_CAP)

    # Recovered clock and reset
    # Both are sources: the chip defines the lane clock on lane_clk, and the
    # reset may be released at any time, so neither has an arc.
    lines += output_pin('lane_clk', SOURCE_MAX_CAP) + output_pin('lane_rst_n', SOURCE_MAX_CAP)

    # Lane word
    delay = table(*WORD_DELAY[corner])
    transition = table(*WORD_TRANSITION[corner])
    arc = ['      timing () {', '        related_pin : "lane_clk";', '        timing_type : rising_edge;',
           '        cell_rise (output_load) {', '          ' + values_line(delay), '        }',
           '        cell_fall (output_load) {', '          ' + values_line(delay), '        }',
           '        rise_transition (output_load) {', '          ' + values_line(transition), '        }',
           '        fall_transition (output_load) {', '          ' + values_line(transition), '        }',
           '      }']
    for name in ('lane_i', 'lane_q'):
        lines += [f'    bus ({name}) {{', '      bus_type : lane_word;', '      direction : output;',
                  f'      max_capacitance : {WORD_MAX_CAP};'] + arc + ['    }']
    for name in ('lane_frame', 'lane_valid'):
        lines += [f'    pin ({name}) {{', '      direction : output;',
                  f'      max_capacitance : {WORD_MAX_CAP};'] + arc + ['    }']
    lines += ['  }', '}', '']
    with open(path, 'w') as out:
        out.write('\n'.join(lines))


def pll_liberty(path, cell, corner, header, condition_name, conditions):
    width, height = cell['size']
    lines = liberty_header('lane_pll', corner, header, condition_name, conditions)
    lines += cell_header('lane_pll', width, height)
    lines += input_pin('ref_clk', CLOCK_INPUT_CAP, clock=True)
    for lane in range(4):
        lines += output_pin(f'phy_clk{lane}', SOURCE_MAX_CAP)
    lines += ['  }', '}', '']
    with open(path, 'w') as out:
        out.write('\n'.join(lines))


# ==========================================================================
# Main
# ==========================================================================

def main(argv):
    parser = argparse.ArgumentParser(description='LEF and Liberty of the lane PHY and PLL black boxes.')
    parser.add_argument('--out', default='build/views/blackbox')
    parser.add_argument('--kit-lib', default=os.path.join(os.environ.get('FLOW_HOME', ''),
                                                          'platforms/ihp-sg13g2/lib'))
    parser.add_argument('--config', default='flow/dcss/config.mk')
    args = parser.parse_args(argv)

    check_budget()
    os.makedirs(args.out, exist_ok=True)
    phy = lane_phy()
    pll = lane_pll(args.config)
    write_lef(os.path.join(args.out, 'lane_phy.lef'), phy)
    write_lef(os.path.join(args.out, 'lane_pll.lef'), pll)
    for corner, (kit_file, voltage, temperature) in CORNERS.items():
        header, condition_name, conditions = kit_header(os.path.join(args.kit_lib, kit_file), voltage, temperature)
        phy_liberty(os.path.join(args.out, f'lane_phy_{corner}.lib'), corner, header, condition_name, conditions)
        pll_liberty(os.path.join(args.out, f'lane_pll_{corner}.lib'), pll, corner, header, condition_name, conditions)
    print(f'blackbox_views.py: lane_phy and lane_pll views in {args.out}')


if __name__ == '__main__':
    main(sys.argv[1:])
