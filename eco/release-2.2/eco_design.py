#!/usr/bin/env python3
"""Design file of the ECO: design.json with its RTL files taken from the patched copy."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--rtl-dir', required=True)
    parser.add_argument('--out', required=True)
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
    Path(args.out).write_text(json.dumps(design, indent=2) + '\n')


if __name__ == '__main__':
    main()
