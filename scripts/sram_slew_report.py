#!/usr/bin/env python3
"""Worst slew margin at the SRAM input pins, per SRAM, corner and mode."""
import argparse
import re
import sys
from collections import defaultdict

GROUP = re.compile(r'^\s*(bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
LIMIT = re.compile(r'^\s*max_transition\s*:\s*"?([0-9.eE+-]+)"?\s*;')
DEFAULT = re.compile(r'^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)"?\s*;')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{')


def read_limits(path):
    """Map cell -> (default, {group name: limit}) from one Liberty file."""
    cells = {}
    default = None
    stack = []
    cell = None
    with open(path) as handle:
        for line in handle:
            match = DEFAULT.match(line)
            if match:
                default = float(match.group(1))
            match = CELL.match(line)
            if match:
                cell = match.group(1)
                cells[cell] = {}
                stack = [('cell', cell, line.count('{') - line.count('}'))]
                continue
            match = GROUP.match(line)
            if match and cell:
                stack.append((match.group(1), match.group(2), 0))
            if stack:
                kind, name, depth = stack[-1]
                match = LIMIT.match(line)
                if match and kind in ('bus', 'pin'):
                    cells[cell][name] = float(match.group(1))
                depth += line.count('{') - line.count('}')
                stack[-1] = (kind, name, depth)
                while stack and stack[-1][2] <= 0 and stack[-1][0] != 'cell':
                    stack.pop()
                    if stack:
                        kind, name, depth = stack[-1]
                        stack[-1] = (kind, name, depth)
    if default is None:
        sys.exit(f'{path}: no default_max_transition')
    return {name: (default, groups) for name, groups in cells.items()}


def pin_limit(limits, master, port):
    default, groups = limits[master]
    if port in groups:
        return groups[port]
    bus = port.split('[')[0]
    for name, value in groups.items():
        if name.split('[')[0] == bus and ':' in name and name != bus:
            return value
    return groups.get(bus, default)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', action='append', nargs=2, metavar=('CORNER', 'FILE'), required=True)
    parser.add_argument('--masters', required=True, help='instance-to-master map, one "inst master" a line')
    parser.add_argument('slews')
    args = parser.parse_args()

    limits = defaultdict(dict)
    for corner, path in args.lib:
        limits[corner].update(read_limits(path))
    masters = {}
    with open(args.masters) as handle:
        for line in handle:
            inst, master = line.split()
            masters[inst] = master

    worst = {}
    over = defaultdict(int)
    lines = 0
    with open(args.slews) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                sys.exit(f'{args.slews}:{number}: unparsed line: {line.rstrip()}')
            mode, corner, pin, slew = fields
            inst, port = pin.rsplit('/', 1)
            if inst not in masters or corner not in limits or masters[inst] not in limits[corner]:
                sys.exit(f'{args.slews}:{number}: no limit for {pin} at {corner}')
            limit = pin_limit(limits[corner], masters[inst], port)
            margin = limit - float(slew)
            key = (inst, corner, mode)
            if key not in worst or margin < worst[key][0]:
                worst[key] = (margin, port, float(slew), limit)
            if margin < 0:
                over[key] += 1
            lines += 1
    if lines == 0:
        sys.exit(f'{args.slews}: no slews')

    print(f'{"sram":32} {"corner":6} {"mode":5} {"worst pin":16} {"slew":>7} {"limit":>7} {"margin":>7} {"over":>4}')
    for key in sorted(worst):
        margin, port, slew, limit = worst[key]
        inst, corner, mode = key
        print(f'{inst:32} {corner:6} {mode:5} {port:16} {slew:7.3f} {limit:7.3f} {margin:7.3f} {over[key]:4d}')


if __name__ == '__main__':
    main()
