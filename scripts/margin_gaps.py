#!/usr/bin/env python3
import argparse
import re
import sys

END_LINE = re.compile(r'^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((?:MET|VIOLATED)\)$')
GROUP_LINE = re.compile(r'^(?:max|min)_delay/(?:setup|hold) group (.+)$')
HEADINGS = ('Required', 'Endpoint', 'Delay', '---')


def read_flow(path):
    slacks = {}
    group = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip('\n')
            match = GROUP_LINE.match(line)
            if match:
                group = match.group(1)
                continue
            if not line.strip() or line.strip().startswith(HEADINGS) or line.startswith(('[', 'wrote ')):
                continue
            match = END_LINE.match(line)
            if not match:
                sys.exit(f'{path}: unparsed line: {line}')
            if group == 'asynchronous':
                continue
            pin, slack = match.group(1), float(match.group(4))
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f'{path}: no endpoint slacks')
    return slacks


def read_signoff(path, check):
    slacks, starts = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[2] != check:
                continue
            if len(fields) < 7:
                sys.exit(f'{path}: short slack line: {line.strip()}')
            pin, slack = fields[5], float(fields[4])
            if slack < slacks.get(pin, float('inf')):
                slacks[pin], starts[pin] = slack, fields[6]
    if not slacks:
        sys.exit(f'{path}: no {check} slacks')
    return slacks, starts


def read_crossings(path):
    ring, crossing = set(), set()
    with open(path) as handle:
        for line in handle:
            kind, _, name = line.rstrip('\n').partition('\t')
            if kind == 'ring':
                ring.add(name)
            elif kind == 'crossing':
                crossing.add(name)
            else:
                sys.exit(f'{path}: unparsed line: {line.strip()}')
    if not ring or not crossing:
        sys.exit(f'{path}: no ring registers or no crossings')
    return ring, crossing


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def summary(name, rows):
    if not rows:
        return f'{name:<28} {0:>6}'
    gaps = sorted(flow - signoff for _, flow, signoff in rows)
    return (f'{name:<28} {len(rows):>6} {min(s for _, _, s in rows):>8.3f} {gaps[0]:>7.3f} '
            f'{quantile(gaps, 0.5):>7.3f} {quantile(gaps, 0.9):>7.3f} {quantile(gaps, 0.99):>7.3f} {gaps[-1]:>7.3f}')


def pair(flow, signoff, pins):
    missing = [pin for pin in pins if pin not in flow]
    if missing:
        sys.exit(f'{len(missing)} endpoints of sign-off are missing from the flow report, first {missing[0]}')
    return [(pin, flow[pin], signoff[pin]) for pin in pins]


def main():
    parser = argparse.ArgumentParser(
        description="Gap between the routed repair's endpoint slacks (flow) and sign-off's, flow less sign-off")
    parser.add_argument('--flow-setup', required=True)
    parser.add_argument('--flow-hold', required=True)
    parser.add_argument('--crossings', required=True)
    parser.add_argument('--signoff-setup', required=True, help='sta.tsv of functional mode, slow corner')
    parser.add_argument('--signoff-hold', required=True, help='sta.tsv of shift mode, fast corner')
    parser.add_argument('--setup-window', type=float, default=0.6)
    parser.add_argument('--near-aim', type=float, default=0.2)
    parser.add_argument('--hold-limit', type=float, default=0.15)
    args = parser.parse_args()

    header = f'{"paths":<28} {"count":>6} {"worst":>8} {"min":>7} {"median":>7} {"p90":>7} {"p99":>7} {"max":>7}'

    flow = read_flow(args.flow_setup)
    signoff, _ = read_signoff(args.signoff_setup, 'setup')
    worst = min(signoff.values())
    rows = pair(flow, signoff, [pin for pin, slack in signoff.items() if slack <= worst + args.setup_window])
    flow_worst = min(flow.values())
    near = [row for row in rows if row[1] <= flow_worst + args.near_aim]
    print('setup, functional mode, slow corner (gap = flow - sign-off, ns)')
    print(header)
    print(summary(f'within {args.setup_window} of worst', rows))
    print(summary(f'flow within {args.near_aim} of worst', near))

    ring, crossing = read_crossings(args.crossings)
    flow = read_flow(args.flow_hold)
    signoff, starts = read_signoff(args.signoff_hold, 'hold')
    rows = pair(flow, signoff, [pin for pin, slack in signoff.items() if slack < args.hold_limit])
    launched = [row for row in rows if row[0] in crossing and starts[row[0]].rsplit('/', 1)[0] in ring]
    other = [row for row in rows if row not in launched]
    print()
    print(f'hold, shift mode, fast corner, sign-off below {args.hold_limit} ns')
    print(header)
    print(summary('ring register into core', launched))
    print(summary('other', other))


if __name__ == '__main__':
    main()
