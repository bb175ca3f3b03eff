#!/usr/bin/env python3
"""Design file of the ECO: design.json with its RTL files taken from the patched copy, and for a speed
grade with its clock periods."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--rtl-dir', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--clock', action='append', default=[], metavar='PORT=NS',
                        help='a clock port with its period and target in ns, for a speed grade')
    parser.add_argument('--sdc', action='append', help='the functional constraints of a speed grade')
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    files = []
    for name in design['files']:
        path = Path(name)
        if path.parts[0] != 'rtl':
            sys.exit(f'eco design: {name} is not in rtl/')
        copy = Path(args.rtl_dir, *path.parts[1:])
        if not copy.is_file():
            sys.exit(f'eco design: no {copy}')
        files.append(str(copy))
    design['files'] = files
    for setting in args.clock:
        port, _, value = setting.partition('=')
        clocks = [clock for clock in design['clocks'] if clock['port'] == port]
        if len(clocks) != 1 or not value:
            sys.exit(f'eco design: no clock {port} for {setting}')
        clocks[0]['period_ns'] = float(value)
        clocks[0]['target_ns'] = float(value)
    if args.sdc:
        for name in args.sdc:
            if not Path(name).is_file():
                sys.exit(f'eco design: no {name}')
        design['flow']['sdc'] = args.sdc
    Path(args.out).write_text(json.dumps(design, indent=2) + '\n')


if __name__ == '__main__':
    main()
