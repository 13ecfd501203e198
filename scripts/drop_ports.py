#!/usr/bin/env python3
# ==========================================================================
# drop_ports.py: turn output ports of a netlist into wires
# ==========================================================================
"""Usage: drop_ports.py NETLIST OUTPUT MODULE PORT..

Copies a netlist with the named output ports of MODULE taken off its port
list and declared as wires. The logic that drives them stays, so that only
the ports go.
"""

import re
import sys

source, target, module, *ports = sys.argv[1:]
text = open(source).read()

# Module header
header = re.search(r'\bmodule\s+' + re.escape(module) + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'drop_ports.py: no module {module} in {source}')
names = [name.strip() for name in header.group(1).split(',')]
kept = [name for name in names if name not in ports]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f'drop_ports.py: no port {" ".join(missing)} in {source}')
text = text[:header.start(1)] + ',\n    '.join(kept) + text[header.end(1):]

# Declarations
start = header.start()
end = text.index('endmodule', start)
for port in ports:
    declaration = re.compile(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;)', re.M)
    body, count = declaration.subn(r'\1wire\2', text[start:end], count=1)
    text = text[:start] + body + text[end:]
    end = text.index('endmodule', start)
    if count != 1:
        sys.exit(f'drop_ports.py: {port} is not declared as an output in {source}')

open(target, 'w').write(text)
