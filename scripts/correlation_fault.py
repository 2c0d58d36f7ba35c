#!/usr/bin/env python3
"""Copy a corner SPEF with the resistance of the top-level and tap clock nets multiplied
by four, as a bad extraction for the correlation check."""
import re
import sys

source, copy = sys.argv[1:3]
names = {}
scaled = 0
in_clock_net = False
section = None
with open(source) as spef, open(copy, 'w') as out:
    for line in spef:
        if line.startswith('*D_NET'):
            key = line.split()[1]
            in_clock_net = re.match(r'clock_(top|tap)_net_', names.get(key, key)) is not None
            scaled += in_clock_net
            section = None
        elif line.startswith('*RES'):
            section = 'res'
        elif line.startswith('*END') or line.startswith('*CAP') or line.startswith('*CONN'):
            section = None
        elif in_clock_net and section == 'res' and line.strip():
            fields = line.split()
            fields[3] = f'{float(fields[3]) * 4:.6g}'
            line = ' '.join(fields) + '\n'
        elif line.startswith('*') and not in_clock_net:
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].strip()
        out.write(line)
if scaled == 0:
    sys.exit(f'correlation_fault: no top-level or tap clock net in {source}')
