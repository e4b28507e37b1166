#!/usr/bin/env python3
"""Share of flops that toggle in a shift cycle, from the activity that a
sign-off power run annotated (activity/activity.tcl of the run's folder).
A flop is counted by its QN pin, which every scan flop and every other
flop of this design has."""

import argparse
import re
import sys

LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", nargs="+", help="activity.tcl of one or more power runs")
    parser.add_argument("--period-ns", type=float, default=4.0)
    options = parser.parse_args()

    status = 0
    for path in options.activity:
        flops = 0
        toggles = 0.0
        busy = 0
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"{path}: {error}")
            status = 1
            continue
        for number, line in enumerate(lines, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = LINE.match(line)
            if not match:
                print(f"{path}:{number}: cannot read '{line}'")
                status = 1
                break
            if not match.group(1).endswith(".QN"):
                continue
            per_cycle = float(match.group(2)) * options.period_ns * 1e-9
            if per_cycle > 1.0 + 1e-6:
                print(f"{path}:{number}: {match.group(1)} toggles {per_cycle:.3f} times a cycle, more than a flop can")
                status = 1
            flops += 1
            toggles += per_cycle
            busy += per_cycle >= 0.5
        else:
            if flops == 0:
                print(f"{path}: no flop outputs (.QN) in the activity")
                status = 1
                continue
            print(f"{path}: {flops} flops, {100 * toggles / flops:.1f}% toggle in a mean cycle of "
                  f"{options.period_ns:g} ns, {100 * busy / flops:.1f}% toggle in half the cycles or more")
    sys.exit(status)


if __name__ == "__main__":
    main()
