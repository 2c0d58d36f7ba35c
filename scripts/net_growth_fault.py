#!/usr/bin/env python3
"""Copy a SPEF with the total capacitance of its first net of over 10 fF multiplied by
sixty, and list that net, as a bad input for net_growth.py."""
import sys

source, copy, listing = sys.argv[1:4]
names = {}
grown = None
with open(source) as spef, open(copy, 'w') as out:
    for line in spef:
        if grown is None and line.startswith('*D_NET'):
            _, key, total = line.split()[:3]
            if float(total) > 0.010:
                grown = names.get(key, key)
                line = f'*D_NET {key} {float(total) * 60:.6g}\n'
        elif line.startswith('*') and not line.startswith('*D_NET'):
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].strip()
        out.write(line)
if grown is None:
    sys.exit(f'net_growth_fault: no net over 10 fF in {source}')
with open(listing, 'w') as out:
    out.write(grown + '\n')
