#!/usr/bin/env python3
"""Scan chains of the ECO's layout: release 2.1's chains with the flops that the ECO stitched in.

Each line of the edits file is 'before', a chain flop and the new flops that now stand ahead of it,
in chain order, separated by tabs, with the database's names.
"""

import argparse
import json
import sys
from pathlib import Path


def escaped(name):
    if '\\[' in name:
        return name
    return name.replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--chains', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    chains = json.loads(Path(args.chains).read_text())
    edits = [line.split('\t') for line in Path(args.edits).read_text().splitlines() if line.strip()]
    if not edits:
        sys.exit(f'eco scan chains: {args.edits} lists no edit')
    for fields in edits:
        if len(fields) < 3 or fields[0] != 'before':
            sys.exit(f'eco scan chains: cannot read the edit {fields}')
        anchor = escaped(fields[1])
        new = [escaped(name) for name in fields[2:]]
        found = [chain for chain in chains['chains'] if anchor in chain['flops']]
        if len(found) != 1:
            sys.exit(f'eco scan chains: {fields[1]} is on {len(found)} chains')
        flops = found[0]['flops']
        position = flops.index(anchor)
        found[0]['flops'] = flops[:position] + new + flops[position:]
        print(f'eco scan chains: chain {found[0]["index"]} takes {len(new)} flops ahead of {fields[1]}, '
              f'{len(found[0]["flops"])} flops')
    Path(args.out).write_text(json.dumps(chains, indent=1) + '\n')


if __name__ == '__main__':
    main()
