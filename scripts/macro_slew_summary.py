#!/usr/bin/env python3
"""Worst slew at the SRAM macros' inputs, per macro and corner, from the tables of flow/macro_slew.tcl.

Each table is named EXTRACTION_CORNER.tsv. The report gives, for each extraction and corner, the worst
pin of every macro, the pins past the limit and past the views' last index, and the worst nets with
their drivers. It judges nothing: sign-off's electrical check holds these pins to the limit.
"""

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    if not rows:
        sys.exit(f'macro slew: {path} holds no pin')
    for row in rows:
        row['slew_ps'] = float(row['slew_ps'])
        row['net_length_um'] = float(row['net_length_um'])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--limit-ps', type=float, required=True)
    parser.add_argument('--table-end-ps', type=float, required=True)
    parser.add_argument('--worst', type=int, default=8)
    parser.add_argument('tables', nargs='+')
    args = parser.parse_args()

    for table in args.tables:
        name = Path(table).stem
        rows = read_table(table)
        print(f'== {name}: {len(rows)} macro input pins')
        print(f'   over the limit ({args.limit_ps:g} ps): {sum(r["slew_ps"] > args.limit_ps for r in rows)}; '
              f'past the tables ({args.table_end_ps:g} ps): {sum(r["slew_ps"] > args.table_end_ps for r in rows)}')

        worst_by_macro = {}
        for row in rows:
            best = worst_by_macro.get(row['macro'])
            if best is None or row['slew_ps'] > best['slew_ps']:
                worst_by_macro[row['macro']] = row
        print('   worst pin of each macro:')
        for macro in sorted(worst_by_macro):
            row = worst_by_macro[macro]
            print(f'     {macro:45s} {row["pin"]:14s} {row["slew_ps"]:6.1f} ps')

        # the worst nets, one line a driver
        by_driver = defaultdict(list)
        for row in rows:
            by_driver[row['driver']].append(row)
        nets = sorted(by_driver.values(), key=lambda pins: -max(p['slew_ps'] for p in pins))
        print(f'   worst {args.worst} nets:')
        for pins in nets[:args.worst]:
            top = max(pins, key=lambda p: p['slew_ps'])
            print(f'     {top["slew_ps"]:6.1f} ps  {top["driver"]} ({top["driver_cell"]}), '
                  f'{top["net_length_um"]:.1f} um, {top["fanout"]} loads, e.g. {top["macro"]}/{top["pin"]}')


if __name__ == '__main__':
    main()
