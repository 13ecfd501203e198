#!/usr/bin/env python3
# ==========================================================================
# scan_sim.py: scan shift testbench, test stitching and broken links
# ==========================================================================
"""Usage:
  scan_sim.py bench LEVEL NETLIST CHAINS [SLOT_CHAINS] OUTPUT
  scan_sim.py stitch LEVEL NETLIST OUTPUT CHAINS
  scan_sim.py break NETLIST CHAINS OUTPUT

A chain file holds, for each chain, a line 'chain INPUT OUTPUT CLOCK
COUNT' (scan_in[3] scan_out[3] core_clk 487, say) and then its flops from
scan_in to scan_out, one instance name a line. Lines that start with # are
comments.

bench writes a testbench that shifts a random pattern through every chain
of LEVEL at once and reports each chain's length as seen at scan_out. At the
top the slots' chains, from SLOT_CHAINS, are bits 4s to 4s+3 of slot s.

stitch swaps every flop of a netlist for its scan twin and chains them in
name order, for testing the bench before the layout has chains. break moves
one flop's scan input to the flop before its predecessor, so that the first
chain is one flop short.
"""

import random
import re
import sys

INSTANCE = re.compile(r'^(\s*)(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', re.S)
FLOP = re.compile(r'sg13g2_(s?)(dfrbpq?)_(\d)')
SLOT_CHAINS = 4


def plain(name):
    """Instance name without Verilog escaping."""
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def pins_of(text):
    """Pin to net; an escaped net keeps the blank that ends it."""
    return {pin: net + ' ' if net.startswith('\\') else net for pin, net in PIN.findall(text)}


def read_chains(path):
    chains, counts, flops = {}, {}, None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'chain':
            bits = [re.fullmatch(r'scan_(?:in|out)\[(\d+)\]', word) for word in words[1:3]]
            if len(words) != 5 or not all(bits) or bits[0].group(1) != bits[1].group(1):
                sys.exit(f'scan_sim.py: {path}: bad chain line: {line.strip()}')
            bit = int(bits[0].group(1))
            flops = chains.setdefault(bit, [])
            counts[bit] = int(words[4])
        elif flops is None or len(words) != 1:
            sys.exit(f'scan_sim.py: {path}: flop outside a chain: {line.strip()}')
        else:
            flops.append(words[0])
    if not chains:
        sys.exit(f'scan_sim.py: no chain in {path}')
    for bit, count in counts.items():
        if len(chains[bit]) != count:
            sys.exit(f'scan_sim.py: {path}: chain {bit} lists {len(chains[bit])} flops for {count}')
    return chains


def ports(text, top):
    """Inputs and outputs of module top, as (direction, width, name)."""
    header = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule', text, re.S)
    if not header:
        sys.exit(f'scan_sim.py: no module {top}')
    found = []
    for direction, msb, lsb, names in re.findall(
            r'^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);', header.group(1), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(','):
            found.append((direction, width, name.strip()))
    return found


# ==========================================================================
# Testbench
# ==========================================================================

def bench(level, netlist, chain_file, slot_file, output):
    chains = read_chains(chain_file)
    if level == 'dcss':
        for bit, flops in read_chains(slot_file).items():
            for slot in range(4):
                chains[SLOT_CHAINS * slot + bit] = [f'u_slot{slot}/{name}' for name in flops]
    port_list = ports(open(netlist).read(), level)
    width = next(w for d, w, n in port_list if n == 'scan_in')
    missing = sorted(set(range(width)) - set(chains))
    if missing:
        sys.exit(f'scan_sim.py: no chain for scan_in bits {missing}')

    lengths = [len(chains[bit]) for bit in range(width)]
    cycles = max(lengths) + 128
    generator = random.Random(width * 7919 + cycles)
    patterns = [generator.getrandbits(cycles) for _ in range(width)]

    # Ports
    # Clocks other than core_clk rest, since the test muxes take core_clk.
    resets = {'rst_n', 'core_rst_n', 'hresetn', 'lane0_rst_n', 'lane1_rst_n', 'lane2_rst_n', 'lane3_rst_n'}
    declarations, connections = [], []
    for direction, bits, name in port_list:
        vector = f'[{bits - 1}:0] ' if bits > 1 else ''
        if direction == 'output':
            declarations.append(f'  wire  {vector}{name};')
        elif name == 'core_clk':
            declarations.append(f'  logic {name} = 1\'b0;')
        elif name in ('test_mode', 'scan_en') or name in resets:
            declarations.append(f'  logic {name} = 1\'b1;')
        else:
            declarations.append(f'  logic {vector}{name} = \'0;')
        connections.append(f'    .{name} ({name})')

    table = ',\n    '.join(f"{cycles}'h{pattern:x}" for pattern in patterns)
    length_table = ', '.join(str(length) for length in lengths)

    text = f'''// ==========================================================================
// scan_tb.sv: scan shift of every {level} chain, written by scan_sim.py
// ==========================================================================
`timescale 1ps/1ps

module scan_tb;

  localparam int     CHAINS    = {width};
  localparam int     CYCLES    = {cycles};
  localparam longint PERIOD_PS = 40000;
  localparam int     LENGTH [CHAINS] = '{{{length_table}}};
  localparam logic [CYCLES-1:0] PATTERN [CHAINS] = '{{
    {table}}};

{chr(10).join(declarations)}

  {level} dut (
{(','+chr(10)).join(connections)}
  );

  logic [CYCLES-1:0] seen [CHAINS];

  // Shift
  // scan_in changes at the falling edge and scan_out is sampled 1 ns
  // before the rising edge, after t shifts: bit t - LENGTH of the pattern.
  initial begin
    for (int t = 0; t < CYCLES; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = PATTERN[chain][t];
      #(PERIOD_PS / 2 - 1000);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][t] = scan_out[chain];
      #1000 core_clk = 1'b1;
      #(PERIOD_PS / 2) core_clk = 1'b0;
    end
    judge();
    $finish;
  end

  // Lengths
  // A chain's length is the first delay at which all later outputs follow
  // the pattern; the random pattern leaves no other delay.
  task automatic judge();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      for (int delay = 0; delay < CYCLES - 64 && length < 0; delay++) begin
        bit follows = 1'b1;
        for (int t = delay; t < CYCLES && follows; t++) begin
          if (seen[chain][t] !== PATTERN[chain][t - delay]) follows = 1'b0;
        end
        if (follows) length = delay;
      end
      if (length == LENGTH[chain]) begin
        $display("SCAN chain %0d: length %0d, %0d bits out as shifted in", chain, length, CYCLES - length);
      end else begin
        failures++;
        if (length < 0) begin
          $display("SCAN FAIL chain %0d: expected length %0d, pattern never seen at scan_out", chain, LENGTH[chain]);
        end else begin
          $display("SCAN FAIL chain %0d: expected length %0d, seen %0d", chain, LENGTH[chain], length);
        end
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains of {level}", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains of {level}", failures, CHAINS);
      $error("scan chains");
    end
  endtask

endmodule
'''
    open(output, 'w').write(text)
    print(f'{output}: {width} chains, lengths {min(lengths)} to {max(lengths)}, {cycles} cycles')


# ==========================================================================
# Test stitching
# ==========================================================================

def top_chain(name):
    """Top chain of a flop by its clock domain, as the interface numbers them."""
    for lane in range(4):
        if name.startswith((f'u_lane_buffer{lane}.', f'u_lane{lane}_reset_sync.')):
            return 16 + lane
    if name.startswith(('u_ahb_registers.u_ahb_subordinate.', 'u_ahb_registers.u_acknowledge_sync.',
                        'u_ahb_registers.u_core_ready_sync.')):
        return 20
    return 21 + sum(map(ord, name)) % 3


def stitch(level, netlist, output, chain_file):
    text = open(netlist).read()
    groups = {}
    for match in INSTANCE.finditer(text):
        if FLOP.fullmatch(match.group(2)) and not match.group(2).startswith('sg13g2_s'):
            name = plain(match.group(3))
            bit = top_chain(name) if level == 'dcss' else sum(map(ord, name)) % SLOT_CHAINS
            groups.setdefault(bit, []).append(name)
    if not groups:
        sys.exit(f'scan_sim.py: {netlist} has no flop without scan')
    for flops in groups.values():
        flops.sort()

    # Scan inputs and the Q net of each flop
    previous = {}
    for bit, flops in groups.items():
        net = f'scan_in[{bit}]'
        for name in flops:
            previous[name] = net
            net = f'scan_q_{len(previous)}'
    order = {name: index for index, name in enumerate(previous, 1)}
    outputs = {}

    def swap(match):
        indent, cell, name, pins = match.groups()
        if not FLOP.fullmatch(cell) or plain(name) not in previous:
            return match.group(0)
        flop = plain(name)
        connections = pins_of(pins)
        own = f'scan_q_{order[flop]}'
        extra = ''
        if connections.get('Q'):
            extra = f'\n{indent}assign {own} = {connections["Q"]};'
        else:
            connections['Q'] = own
        connections['SCD'] = previous[flop]
        connections['SCE'] = 'scan_en'
        outputs[flop] = own
        pin_text = ',\n    '.join(f'.{pin}({net})' for pin, net in connections.items())
        return f'{indent}{cell.replace("sg13g2_", "sg13g2_s", 1)} {name}({pin_text});{extra}'

    text = INSTANCE.sub(swap, text)
    wires = '\n'.join(f' wire scan_q_{index};' for index in range(1, len(previous) + 1))

    # Chain ends replace the ties on scan_out
    for bit, flops in groups.items():
        tie = re.compile(r'^\s*sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(scan_out\[' + str(bit) + r'\]\)\s*\);', re.M)
        text, count = tie.subn(f' sg13g2_buf_1 scan_out_driver_{bit} (.A({outputs[flops[-1]]}), .X(scan_out[{bit}]));', text)
        if count != 1:
            sys.exit(f'scan_sim.py: scan_out[{bit}] has no tie to replace')
    text = re.sub(r'(\bmodule\s+' + re.escape(level) + r'\b.*?;\n)', lambda m: m.group(1) + wires + '\n', text,
                  count=1, flags=re.S)
    open(output, 'w').write(text)
    with open(chain_file, 'w') as chains:
        chains.write(f'# test chains of {level}, in name order\n')
        for bit in sorted(groups):
            chains.write(f'chain scan_in[{bit}] scan_out[{bit}] core_clk {len(groups[bit])}\n')
            chains.write(''.join(f'{name}\n' for name in groups[bit]))
    print(f'{output}: {sum(map(len, groups.values()))} flops in {len(groups)} chains')


# ==========================================================================
# Broken link
# ==========================================================================

def break_link(netlist, chain_file, output):
    chains = read_chains(chain_file)
    bit = min(chains)
    flops = chains[bit]
    if len(flops) < 12:
        sys.exit(f'scan_sim.py: chain {bit} is too short to break')
    text = open(netlist).read()

    def scan_source(name):
        for match in INSTANCE.finditer(text):
            if plain(match.group(3)).replace('\\', '') == name.replace('\\', ''):
                return match, pins_of(match.group(4))
        sys.exit(f'scan_sim.py: no flop {name}')

    # flop 10 takes the scan input of flop 9, so flop 9 drops out
    victim, victim_pins = scan_source(flops[10])
    _, skipped_pins = scan_source(flops[9])
    pins = victim.group(4).replace(f'.SCD({victim_pins["SCD"]})', f'.SCD({skipped_pins["SCD"]})', 1)
    if pins == victim.group(4):
        sys.exit(f'scan_sim.py: no scan input on {flops[10]}')
    text = text[:victim.start(4)] + pins + text[victim.end(4):]
    open(output, 'w').write(text)
    print(f'{output}: chain {bit} skips {flops[9]}')


if __name__ == '__main__':
    command, *arguments = sys.argv[1:] or ['']
    if command == 'bench' and len(arguments) in (4, 5):
        level, netlist, chain_file, *rest = arguments
        bench(level, netlist, chain_file, rest[0] if len(rest) == 2 else None, rest[-1])
    elif command == 'stitch' and len(arguments) == 4:
        stitch(*arguments)
    elif command == 'break' and len(arguments) == 3:
        break_link(*arguments)
    else:
        sys.exit(__doc__)
