#!/usr/bin/env python3
import argparse
import re
import sys

TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
TRACK = re.compile(r"^(Metal\d)\s+[HV]\s+\d+\s+\d+\s+([\d.]+)%\s+\d+%$")
SLACK = re.compile(r"^slow\s+(-?[\d.]+)\s+")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# The router's final congestion report, whose Total line ends with the
# overflow: most in one horizontal cell, in one vertical cell, and in all.
def overflow(log):
    lines = read(log)
    final = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not final:
        fail(f"{log} has no final congestion report")
    for line in lines[final[-1]:]:
        match = TOTAL.match(line.strip())
        if match:
            return int(match.group(3))
    fail(f"{log}: no Total line in the final congestion report")


def track_use(report):
    use = {}
    for line in read(report):
        match = TRACK.match(line.strip())
        if match:
            use[match.group(1)] = float(match.group(2))
    if len(use) != 4:
        fail(f"{report} does not give track use for Metal2 to Metal5")
    return use


def setup(report):
    for line in read(report):
        match = SLACK.match(line.strip())
        if match:
            return float(match.group(1))
    fail(f"{report} has no slow-corner line")


def main():
    parser = argparse.ArgumentParser(description="Overflow, track use over the network region and setup "
                                     "slack at global route, one line for each placement seed; exits 1 "
                                     "when a seed overflows or a figure is missing")
    parser.add_argument("folders", nargs="+", help="SEED=LAYOUT_DIR for each seed")
    args = parser.parse_args()

    print(f"{'seed':>5} {'overflow':>9} {'Metal2':>7} {'Metal3':>7} {'Metal4':>7} {'Metal5':>7} {'setup_ns':>9}")
    overflowed = []
    for entry in args.folders:
        seed, _, folder = entry.partition("=")
        if not folder:
            fail(f"{entry} is not SEED=LAYOUT_DIR")
        total = overflow(f"{folder}/logs/5_1_grt.log")
        use = track_use(f"{folder}/reports/5_1_track_use.rpt")
        slack = setup(f"{folder}/reports/5_1_grt.rpt")
        print(f"{seed:>5} {total:9d} {use['Metal2']:6.1f}% {use['Metal3']:6.1f}% {use['Metal4']:6.1f}% "
              f"{use['Metal5']:6.1f}% {slack:9.3f}")
        if total:
            overflowed.append(seed)
    if overflowed:
        fail(f"global route overflows with seed {' '.join(overflowed)}")
    print(f"PASS  no overflow with any of {len(args.folders)} seeds")


if __name__ == "__main__":
    main()
