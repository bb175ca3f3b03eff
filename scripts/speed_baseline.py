#!/usr/bin/env python3
"""Tables of a speed grade's baseline from the path tables of scripts/timing_paths.tcl."""

import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

# outside delay of each port group's budget in ps, as the specification's port budgets give it
PORT_BUDGETS = {
    'phy_in': 400, 'dl_in': 650, 'dl_out': 650, 'sw_in': 500, 'sw_out': 500,
    'ring_in': 1100, 'ring_out': 1100, 'scan_in': 500, 'scan_out': 500,
}
RING_PERIOD_PS = 2500
SETUP_UNCERTAINTY_PS = {'core': 30, 'ring': 75}


def read_table(path):
    if not path.is_file():
        sys.exit(f'speed baseline: no {path}')
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    for row in rows:
        for key in ('slack_ps', 'cell_ps', 'wire_ps', 'launch_ps', 'capture_ps'):
            row[key] = float(row[key])
        row['depth'] = int(row['depth'])
    return rows


def unit(name, kind):
    if kind == 'port':
        return re.sub(r'\[.*', '', name).split('_')[0] + ' ports'
    first = name.split('.')[0].split('/')[0]
    if first.startswith('u_'):
        parts = name.split('.')
        # the parser's parts are kept apart
        if first == 'u_tlp_parser' and len(parts) > 2 and parts[1].startswith('u_'):
            return f'{first}.{parts[1]}'
        return first
    return 'top'


def path_class(row):
    clocks = row['start_clock'], row['end_clock']
    if clocks[0] != clocks[1]:
        return 'crossing'
    if row['endpoint'].endswith('/ENA'):
        return f"{row['start_kind']} to clock gate"
    return f"{row['start_kind']} to {row['end_kind']}"


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    line = '  '.join('=' * width for width in widths)
    out = [title, '', line, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), line]
    for row in rows:
        out.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out += [line, '']
    return '\n'.join(out)


def skew(row):
    """The tree's skew on a register path (capture less launch). A port's budget counts from the registers'
    mean arrival, and a clock gate's enable is checked at the gate, which sits ahead of the leaf buffers,
    so neither has one."""
    if 'port' in (row['start_kind'], row['end_kind']) or row['endpoint'].endswith('/ENA'):
        return None
    return row['capture_ps'] - row['launch_ps']


def describe(rows):
    slacks = [row['slack_ps'] for row in rows]
    depths = [row['depth'] for row in rows]
    cell = sum(row['cell_ps'] for row in rows)
    wire = sum(row['wire_ps'] for row in rows)
    skews = [value for value in map(skew, rows) if value is not None]
    return [len(rows), f'{min(slacks):.1f}', f'{sum(min(slack, 0.0) for slack in slacks):.0f}',
            f'{min(depths)}-{statistics.median(depths):.0f}-{max(depths)}',
            f'{100 * cell / (cell + wire):.0f} %' if cell + wire else '-',
            f'{statistics.mean(skews):.1f}' if skews else '-']


def grouped(rows, key):
    groups = defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    return sorted(groups.items(), key=lambda item: sum(row['slack_ps'] for row in item[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--paths', required=True, help='the folder that scripts/timing_paths.tcl wrote')
    parser.add_argument('--period-ps', type=float, required=True)
    parser.add_argument('--worst', type=int, default=20)
    parser.add_argument('--offset-range', metavar='LOW,HIGH',
                        help='the crossing offset (ps) at each corner must lie in this range, or the script fails')
    args = parser.parse_args()
    folder = Path(args.paths)

    corners = {}
    ports = {}
    crossing = {}
    for corner in ('slow', 'fast'):
        summary_path = folder / f'summary_{corner}.txt'
        if not summary_path.is_file():
            sys.exit(f'speed baseline: no {summary_path}')
        for line in summary_path.read_text().splitlines():
            fields = line.split()
            if fields[0] == corner and len(fields) == 9:
                corners[corner] = dict(zip(fields[1::2], map(float, fields[2::2])))
            elif fields[0] == 'port' and len(fields) == 7:
                ports[(fields[1], fields[2])] = (float(fields[4]), fields[5], fields[6])
            elif fields[0] == 'port' and fields[-1] == 'none':
                ports[(fields[1], fields[2])] = None
            elif fields[0] == 'crossing' and len(fields) == 11:
                crossing[fields[1]] = [float(value) for value in (fields[3], fields[4], fields[6], fields[7], fields[9], fields[10])]
            elif not re.match(r'(setup|hold) endpoints below', line):
                sys.exit(f'speed baseline: unread summary line: {line}')
    if set(corners) != {'slow', 'fast'} or set(crossing) != {'slow', 'fast'} or len(ports) != 2 * len(PORT_BUDGETS):
        sys.exit('speed baseline: summaries miss a corner, a port group or the crossing')

    failing = read_table(folder / 'setup_slow.tsv')
    near = read_table(folder / 'setup_slow_near.tsv')
    hold = read_table(folder / 'hold_fast.tsv')
    out = []

    slow = corners['slow']
    fast = corners['fast']
    out.append(table('Totals', ['corner', 'setup WNS (ps)', 'setup TNS (ps)', 'hold WNS (ps)', 'hold TNS (ps)'],
                     [['SS', f"{slow['setup_wns']:.1f}", f"{slow['setup_tns']:.0f}", f"{slow['hold_wns']:.1f}", f"{slow['hold_tns']:.0f}"],
                      ['FF', f"{fast['setup_wns']:.1f}", f"{fast['setup_tns']:.0f}", f"{fast['hold_wns']:.1f}", f"{fast['hold_tns']:.0f}"]]))
    out.append(f'Failing setup endpoints at SS: {len(failing)}; endpoints under 50 ps: {len(near)}; '
               f'hold endpoints under 20 ps at FF: {len(hold)}.\n')

    bins = [(-10, 0), (-20, -10), (-40, -20), (-60, -40), (-1e9, -60)]
    out.append(table('Failing endpoints at SS by slack (each bin holds its upper end)', ['slack (ps)', 'endpoints', 'TNS (ps)'],
                     [[f'{high:.0f} to {low:.0f}' if low > -1e9 else f'{high:.0f} and below',
                       len([row for row in failing if low < row['slack_ps'] <= high]),
                       f"{sum(row['slack_ps'] for row in failing if low < row['slack_ps'] <= high):.0f}"]
                      for low, high in bins]))
    if sum(1 for row in failing if row['slack_ps'] > 0):
        sys.exit('speed baseline: a failing endpoint with positive slack')
    header = ['group', 'endpoints', 'worst (ps)', 'TNS (ps)', 'depth min-median-max', 'cell share', 'mean tree skew (ps)']
    if failing:
        out.append(table('Failing endpoints by path class', header,
                         [[name] + describe(rows) for name, rows in grouped(failing, path_class)]))
        out.append(table('Failing endpoints by the endpoint\'s unit', header,
                         [[name] + describe(rows) for name, rows in grouped(failing, lambda row: unit(row['endpoint'], row['end_kind']))]))
        out.append(table('Failing endpoints by the startpoint\'s unit', header,
                         [[name] + describe(rows) for name, rows in grouped(failing, lambda row: unit(row['startpoint'], row['start_kind']))]))
        pairs = grouped(failing, lambda row: f"{unit(row['startpoint'], row['start_kind'])} to {unit(row['endpoint'], row['end_kind'])}")
        out.append(table('Failing endpoints by unit pair (the ten with the largest total negative slack)', header,
                         [[name] + describe(rows) for name, rows in pairs[:10]]))
        cell_rows = []
        for name, rows in grouped(failing, lambda row: unit(row['endpoint'], row['end_kind'])):
            cells = {}
            for row in rows:
                cells.update(zip(row['instances'].split(','), row['cells'].split(',')))
            cells.pop('', None)
            masters = list(cells.values())
            cell_rows.append([name, len(cells), sum(master.endswith('_SL') for master in masters),
                              sum(master.startswith(('XOR', 'XNOR')) for master in masters),
                              sum(master.startswith(('FA', 'MAJ')) for master in masters),
                              sum(master.startswith(('BUF', 'HB')) for master in masters)])
        everything = {}
        for row in failing:
            everything.update(zip(row['instances'].split(','), row['cells'].split(',')))
        everything.pop('', None)
        masters = list(everything.values())
        cell_rows.append(['all', len(everything), sum(master.endswith('_SL') for master in masters),
                          sum(master.startswith(('XOR', 'XNOR')) for master in masters),
                          sum(master.startswith(('FA', 'MAJ')) for master in masters),
                          sum(master.startswith(('BUF', 'HB')) for master in masters)])
        out.append(table('Distinct cells on the failing paths by the endpoint\'s unit',
                         ['group', 'cells', 'SLVT', 'XOR, XNOR', 'full adder, majority', 'buffer, hold buffer'], cell_rows))
        macro = [row for row in near if 'macro' in (row['start_kind'], row['end_kind'])]
        out.append(table('Macro paths under 50 ps at SS', header,
                         [[name] + describe(rows) for name, rows in grouped(macro, path_class)] or [['none', 0, '', '', '', '', '']]))

    rows = []
    for group, outside in PORT_BUDGETS.items():
        clock = 'ring' if group.startswith('ring') else 'core'
        period = RING_PERIOD_PS if clock == 'ring' else args.period_ps
        inside = period - outside - SETUP_UNCERTAINTY_PS[clock]
        setup = ports[(group, 'slow')]
        hold_row = ports[(group, 'fast')]
        rows.append([group, f'{outside:.0f} of {period:.0f}', f'{inside:.0f}',
                     '-' if setup is None else f'{setup[0]:.1f}', '-' if setup is None else (setup[1] if group.endswith('in') else setup[2]),
                     '-' if hold_row is None else f'{hold_row[0]:.1f}'])
    out.append(table('Port groups (budget: outside delay of the cycle; inside: the cycle less the outside delay and the setup uncertainty)',
                     ['group', 'outside (ps)', 'inside (ps)', 'setup slack SS (ps)', 'worst port', 'hold slack FF (ps)'], rows))

    rows = []
    for corner, name in (('slow', 'SS'), ('fast', 'FF')):
        ring_early, ring_late, toggle_early, toggle_late, core_early, core_late = crossing[corner]
        rows.append([name, f'{ring_early:.1f} to {ring_late:.1f}', f'{toggle_early - ring_early:.1f} to {toggle_late - ring_late:.1f}',
                     f'{core_early:.1f} to {core_late:.1f}', f'{toggle_early - core_late:.1f} to {toggle_late - core_early:.1f}'])
    out.append(table('Register crossing: the request toggle at the first synchronizer flop, from the clock pins',
                     ['corner', 'ring clock at the toggle (ps)', 'toggle path (ps)', 'core clock at the flop (ps)',
                      'offset (ps)'], rows))

    worst = []
    for number, row in enumerate(failing[:args.worst], 1):
        total = row['cell_ps'] + row['wire_ps']
        value = skew(row)
        worst.append([number, row['startpoint'], row['endpoint'], path_class(row), f"{row['slack_ps']:.1f}", row['depth'],
                      f"{100 * row['cell_ps'] / total:.0f} %" if total else '-', '-' if value is None else f'{value:.1f}'])
    out.append(table(f'The {len(worst)} worst endpoints at SS', ['no.', 'startpoint', 'endpoint', 'class', 'slack (ps)',
                                                                  'depth', 'cell share', 'tree skew (ps)'], worst))
    print('\n'.join(out))

    if args.offset_range:
        low, high = (float(value) for value in args.offset_range.split(','))
        faults = []
        for corner, name in (('slow', 'SS'), ('fast', 'FF')):
            ring_early, ring_late, toggle_early, toggle_late, core_early, core_late = crossing[corner]
            offsets = (toggle_early - core_late, toggle_late - core_early)
            if min(offsets) < low or max(offsets) > high:
                faults.append(f'{name} {min(offsets):.1f} to {max(offsets):.1f} ps')
        if faults:
            sys.exit(f'FAIL: crossing offset outside {low:g} to {high:g} ps: ' + ', '.join(faults))
        print(f'PASS: crossing offset within {low:g} to {high:g} ps at SS and FF')


if __name__ == '__main__':
    main()
