#!/usr/bin/env python3
"""The kit's DRC deck on the windows of the die that no sign-off drc run read.

The sign-off command's drc reads a draw of the die's windows in each run and hardly ever draws a
window over an SRAM macro, whose layout is a black box. This stands in for those windows: each
unread window of the grid that scripts/drc_windows.py uses is clipped out of the GDS with a halo,
the kit's deck runs on the clip, and the markers whose centre lies in the window are kept. A marker
in a rule that the sign-off runs did not report among the stock rules (their violations.txt) fails
it, as does a window that cannot be clipped or checked. Runs under the klayout Python module.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import window_cells  # noqa: E402

NUMBER = r'-?\d+(?:\.\d+)?'


def stock_rules(folders):
    rules = set()
    for folder in folders:
        path = os.path.join(folder, 'violations.txt')
        with open(path) as handle:
            for line in handle:
                if line.strip():
                    rules.add(line.split()[0])
    return rules


def clip_window(layout, box, path):
    top = layout.top_cell()
    clip = layout.clip(top.cell_index(), box)
    target = db.Layout()
    target.dbu = layout.dbu
    cell = target.create_cell(top.name)
    cell.copy_tree(layout.cell(clip))
    layout.delete_cell(clip)
    # flat, so that the deck reports every marker in the top cell's coordinates
    cell.flatten(True)
    target.write(path)


def rule_names(root):
    """The rule of each category. The kit's deck names M1.S.2 with blanks and LIG.LISD.S.7 with its
    name twice and its description, so a blank name takes the description's first word and a name
    that repeats itself keeps one copy."""
    names = {}
    for category in root.iter('category'):
        name = category.findtext('name')
        if name is None:
            continue
        rule = name.strip()
        if not rule:
            rule = (category.findtext('description') or '').split(' ')[0]
        rule = rule.split(' ')[0]
        doubled = re.match(r'^(.+?)\1$', rule)
        names[name] = doubled.group(1) if doubled else rule
    return names


def markers(report, window):
    """(rule, x, y) of every marker of a KLayout report database whose centre lies in window."""
    tree = ElementTree.parse(report)
    names = rule_names(tree.getroot())
    found = []
    for item in tree.getroot().iter('item'):
        category = item.findtext('category', '').strip("'")
        category = names.get(category, category.strip())
        for value in item.iter('value'):
            numbers = [float(n) for n in re.findall(NUMBER, value.text or '')]
            if len(numbers) < 4:
                continue
            xs, ys = numbers[0::2], numbers[1::2]
            x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
            if window.left <= x < window.right and window.bottom <= y < window.top:
                found.append((category, x, y))
            break
    return found


def check_window(args, column, row, width, height):
    name = f'window_{column}_{row}'
    window = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
    clip_path = os.path.join(args.out, name + '.gds')
    report = os.path.join(args.out, name + '.lyrdb')
    if args.reuse and os.path.exists(report):
        return (column, row), markers(report, window)
    layout = db.Layout()
    layout.read(args.gds)
    clip_window(layout, window.enlarged(args.halo, args.halo).to_itype(layout.dbu), clip_path)
    with open(os.path.join(args.out, name + '.log'), 'w') as log:
        status = subprocess.run(['klayout', '-b', '-r', args.deck, '-rd', f'in_gds={clip_path}',
                                 '-rd', f'report_file={report}'], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(report):
        raise RuntimeError(f'{name}: the deck ended with status {status} and no report')
    return (column, row), markers(report, window)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--gds', required=True)
    parser.add_argument('--deck', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--halo', type=float, default=1.0)
    parser.add_argument('--pitch', type=float, default=10.0)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--windows', help='column,row list to check in place of the unread ones')
    parser.add_argument('--baseline', default='',
                        help='column,row list of windows that the sign-off runs read and passed: the rules that the '
                             'deck reports on their clips count as stock too')
    parser.add_argument('--reuse', action='store_true', help='judge the reports that an earlier run left')
    parser.add_argument('--only-reported', action='store_true',
                        help='with --reuse, check only the windows that have a report')
    parser.add_argument('--context-rule', action='append', default=[],
                        help='a rule whose reach passes the halo: counted and listed, not judged on a clip')
    parser.add_argument('folders', nargs='+', help='drc folders of sign-off runs')
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.out, exist_ok=True)

    read = set()
    try:
        for folder in args.folders:
            cells, columns, rows = window_cells(folder, args.pitch)
            read |= cells
        stock = stock_rules(args.folders)
    except (ValueError, OSError) as error:
        print(f'drc unread windows: {error}', file=sys.stderr)
        return 1
    if args.windows:
        todo = [tuple(int(n) for n in item.split(',')) for item in args.windows.split()]
    else:
        todo = [(c, r) for c in range(columns) for r in range(rows) if (c, r) not in read]
    if args.reuse and args.only_reported:
        todo = [(c, r) for c, r in todo if os.path.exists(os.path.join(args.out, f'window_{c}_{r}.lyrdb'))]
    layout = db.Layout()
    layout.read(args.gds)
    die = layout.top_cell().dbbox()
    width, height = die.width() / columns, die.height() / rows
    print(f'drc unread windows: {len(read)} of {columns * rows} read by the sign-off runs, {len(todo)} to check; '
          f'{len(stock)} stock rules: {" ".join(sorted(stock))}')

    # The kit's deck judges more than the command's: the rules it reports on clips of windows that the
    # command read and passed are those of the stock cells and routes as the deck sees them.
    baseline = [tuple(int(n) for n in item.split(',')) for item in args.baseline.split()]
    if baseline:
        seen = collections.Counter()
        with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
            for job in [pool.submit(check_window, args, c, r, width, height) for c, r in baseline]:
                try:
                    _, found = job.result()
                except (RuntimeError, OSError) as error:
                    print(f'drc unread windows: baseline {error}')
                    return 1
                seen.update(rule for rule, _x, _y in found)
        added = sorted(set(seen) - stock)
        print(f'drc unread windows: {len(baseline)} baseline windows read by the sign-off runs add '
              f'{len(added)} rules: ' + ' '.join(f'{rule} ({seen[rule]})' for rule in added))
        stock |= set(added)

    by_rule = collections.Counter()
    faults = []
    failed = 0
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {pool.submit(check_window, args, c, r, width, height): (c, r) for c, r in todo}
        for job in concurrent.futures.as_completed(jobs):
            try:
                (column, row), found = job.result()
            except (RuntimeError, OSError) as error:
                print(f'drc unread windows: {error}')
                failed += 1
                continue
            for rule, x, y in found:
                by_rule[rule] += 1
                if rule not in stock and rule not in args.context_rule:
                    faults.append((rule, column, row, x, y))
    for rule, count in sorted(by_rule.items(), key=lambda item: -item[1]):
        kind = 'stock' if rule in stock else 'not judged on a clip' if rule in args.context_rule else 'NOT STOCK'
        print(f'  {rule:20s} {count:7d} {kind}')
    for rule, column, row, x, y in faults[:20]:
        print(f'FAIL: {rule} in window {column},{row} at ({x:.3f}, {y:.3f})')
    print(f'drc unread windows: {len(todo) - failed} of {len(todo)} checked, {sum(by_rule.values())} markers, '
          f'{len(faults)} outside the stock rules, {failed} windows not checked')
    return 0 if not faults and not failed else 1


if __name__ == '__main__':
    sys.exit(main())
