#!/usr/bin/env python3
"""Design file of a speed grade: design.json with the core clock's period and target, and the flow's
functional constraints, taken from the grade's functional SDC (its 'set core_period PS' line)."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--sdc', required=True, help="the grade's functional constraints")
    parser.add_argument('--clock', default='core_clk', help='the clock port whose period the SDC sets')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sdc = Path(args.sdc)
    if not sdc.is_file():
        sys.exit(f'grade design: no {sdc}')
    periods = re.findall(r'^set core_period (\d+(?:\.\d+)?)\s*$', sdc.read_text(), re.M)
    if len(periods) != 1:
        sys.exit(f'grade design: {sdc} sets core_period {len(periods)} times, expected once')
    period_ns = float(periods[0]) / 1000

    design = json.loads(Path(args.design).read_text())
    clocks = [clock for clock in design['clocks'] if clock['port'] == args.clock]
    if len(clocks) != 1:
        sys.exit(f'grade design: no clock {args.clock} in {args.design}')
    clocks[0]['period_ns'] = period_ns
    clocks[0]['target_ns'] = period_ns
    design['flow']['sdc'] = [str(sdc)]
    Path(args.out).write_text(json.dumps(design, indent=2) + '\n')


if __name__ == '__main__':
    main()
