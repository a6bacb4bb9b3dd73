#!/usr/bin/env python3
"""Turns the BUDGET lines of make port-budgets into the list-table of doc/budgets.rst (Measured at the four
placements). Fails on a line that it cannot read or on output without BUDGET lines.

usage: budget_table.py LOG > table.rst
"""
import re
import sys

LINE = re.compile(r'^BUDGET (\S+) (\S+) (.+?) (in|out)\s+(max|min)\s+(-?[\d.]+) ps of\s+(-?\d+), margin\s+(-?[\d.]+) at ')

rows = []
for line in open(sys.argv[1]):
    if not line.startswith('BUDGET '):
        continue
    m = LINE.match(line)
    if not m:
        sys.exit(f'unread line: {line.strip()}')
    rows.append(m.groups())
if not rows:
    sys.exit('no BUDGET line')
print('.. list-table::')
print('   :header-rows: 1')
print()
for head in ['Corner', 'Instance', 'Pins', 'Check', 'Measured (ps)', 'Budget (ps)', 'Margin (ps)']:
    print(('   * - ' if head == 'Corner' else '     - ') + head)
for corner, instance, pins, direction, check, measured, budget, margin in rows:
    cells = [corner, f'``{instance}``', f'``{pins}`` {direction}', check, measured, budget, margin]
    for index, cell in enumerate(cells):
        print(('   * - ' if index == 0 else '     - ') + cell)
