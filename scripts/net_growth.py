#!/usr/bin/env python3
"""Fail when a net that the ECO routed again has grown past its bound.

The bound on each net's total capacitance is twice its extracted value before the ECO
plus 20 fF, because an incremental route on the routed database sent nets round
detours (run 9: _01615_ from 12 fF to 730 fF) while a plain reroute stays near its
first length. A net that the SRAM tap stage gave a new load has no extracted value for
its new shape: its bound starts from the placement estimate of the new net, given in a
file of 'net capacitance_pF' lines (--expected).
"""
import argparse
import sys

RATIO = 2.0
ALLOWANCE_PF = 0.020


def read_caps(path):
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                scale = float(value) * {'PF': 1.0, 'FF': 1e-3}[unit]
            elif line.startswith('*NAME_MAP'):
                in_map = True
            elif line.startswith('*PORTS'):
                in_map = False
            elif line.startswith('*D_NET'):
                in_map = False
                if scale is None:
                    sys.exit(f'net_growth: {path} has no *C_UNIT before its nets')
                _, key, total = line.split()[:3]
                caps[names.get(key, key).replace('\\', '')] = float(total) * scale
            elif in_map and line.startswith('*'):
                fields = line.split(None, 1)
                if len(fields) != 2:
                    sys.exit(f'net_growth: {path}: unparsed name map line: {line.strip()}')
                names[fields[0]] = fields[1].strip()
    if not caps:
        sys.exit(f'net_growth: no nets in {path}')
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('nets', help='file with one rerouted net name a line')
    parser.add_argument('--expected', help="file of 'net capacitance_pF' lines that replace the value before")
    args = parser.parse_args()

    before = read_caps(args.before)
    if args.expected:
        with open(args.expected) as listing:
            for line in listing:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 2:
                    sys.exit(f'net_growth: {args.expected}: unparsed line: {line.strip()}')
                before[fields[0].replace('\\', '')] = float(fields[1])
    after = read_caps(args.after)
    with open(args.nets) as listing:
        nets = [line.strip().replace('\\', '') for line in listing if line.strip()]

    grown = []
    new = 0
    for net in nets:
        if net not in after:
            sys.exit(f'net_growth: rerouted net {net} is missing from {args.after}')
        if net not in before:
            new += 1
            continue
        bound = RATIO * before[net] + ALLOWANCE_PF
        if after[net] > bound:
            grown.append((after[net] - before[net], net))
    for growth, net in sorted(grown, reverse=True):
        print(f'FAIL net_growth {net}: {before[net] * 1e3:.1f} fF before, {after[net] * 1e3:.1f} fF after, '
              f'bound {(RATIO * before[net] + ALLOWANCE_PF) * 1e3:.1f} fF')
    print(f'net_growth: {len(nets)} rerouted nets, {new} new, {len(grown)} over the bound')
    return 1 if grown else 0


if __name__ == '__main__':
    sys.exit(main())
