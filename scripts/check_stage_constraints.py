#!/usr/bin/env python3
"""Constraints that the layout flow wrote with its stages against the sign-off budgets.

The hold repairs tighten the input ports' minimum delays and raise the hold uncertainty at the macro
clock pins for their own use. Each stage must write its constraints with both put back: no input
delay below the sign-off minimum of 0 and no clock uncertainty on a pin or port. Exit status 1
lists what is left over; a file that cannot be read or holds no input delay also fails.
"""

import re
import sys

INPUT_DELAY = re.compile(r"^set_input_delay\s+(-?[0-9.]+)\s.*-min\b")
PIN_UNCERTAINTY = re.compile(r"^set_clock_uncertainty\b.*\[get_(pins|ports)\b")


def check(path):
    faults = []
    delays = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f"cannot read it: {error}"]
    for number, line in enumerate(lines, 1):
        match = INPUT_DELAY.match(line)
        if match:
            delays += 1
            if float(match.group(1)) < 0:
                faults.append(f"line {number}: minimum input delay {match.group(1)}")
        if PIN_UNCERTAINTY.match(line):
            faults.append(f"line {number}: clock uncertainty on a pin or port")
    if delays == 0:
        faults.append("no minimum input delay at all")
    return faults


def main():
    if len(sys.argv) < 2:
        print("usage: check_stage_constraints.py SDC...", file=sys.stderr)
        return 1
    failed = 0
    for path in sys.argv[1:]:
        faults = check(path)
        if faults:
            failed += 1
            print(f"FAIL: {path}: {len(faults)} left over, first {faults[0]}")
        else:
            print(f"PASS: {path}: sign-off budgets only")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
