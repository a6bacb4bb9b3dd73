#!/usr/bin/env python3
"""Worst hold endpoints by level and class, with launch and capture clock arrivals.

Reads hold path reports of OpenSTA (report_checks -path_delay min -format full_clock_expanded), one per mode
and corner, and prints for each level (top, each partition copy) the worst endpoints with their class: input
port, partition input (a path that starts in another level), scan input, SRAM input, clock-gate enable, sensor
pin, output port or register. The launch arrival is the startpoint's clock pin arrival (the input delay for a
port) and the capture arrival the endpoint's clock pin arrival. Fails on a report without paths or with a path
that it cannot read.

usage: hold_classes.py COUNT SCALE REPORT...   (SCALE: 1000 for reports in ns, 1 for reports in ps)
"""
import re
import sys

PIN = re.compile(r'(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)')
PORT = re.compile(r'(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((in|out)\)')
PARTITIONS = ('u_bank0', 'u_bank1', 'u_bank2', 'u_bank3', 'u_ring')


def level_of(name):
    for instance in PARTITIONS:
        if name.startswith(instance + '/'):
            return instance
    return 'top'


def read_paths(text):
    paths = []
    for block in text.split('Startpoint: ')[1:]:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(l.split()[1] for l in lines if l.startswith('Endpoint: '))
        arrival, required, section = [], [], 'arrival'
        slack = None
        for line in lines:
            if 'data arrival time' in line and section == 'arrival':
                section = 'required'
                continue
            if 'data required time' in line:
                section = 'done'
            m = re.search(r'(-?\d+\.\d+)\s+slack', line)
            if m:
                slack = float(m.group(1))
            m = PIN.search(line) or PORT.search(line)
            if m and section in ('arrival', 'required'):
                (arrival if section == 'arrival' else required).append((float(m.group(1)), m.group(2), m.group(3)))
        if slack is None or not arrival:
            raise ValueError(f'unreadable path {start} -> {end}')
        paths.append((slack, start, end, arrival, required))
    return paths


def classify(start, end, arrival):
    end_cell = arrival[-1][2]
    pin = end.rsplit('/', 1)[-1]
    if arrival[-1][2] == 'out':
        return 'output port'
    if end_cell.startswith('droop_sensor'):
        return 'sensor pin'
    if end_cell.startswith('fake'):
        return 'SRAM input'
    if end_cell.startswith('ICG'):
        return 'clock-gate enable'
    if '/' not in start and any(name == start and cell == 'in' for _, name, cell in arrival):
        return 'input port'
    if level_of(start) != level_of(end):
        return 'partition input'
    if pin == 'SI':
        return 'scan input'
    return 'register'


def main():
    count = int(sys.argv[1])
    scale = float(sys.argv[2])
    status = 0
    for report in sys.argv[3:]:
        text = open(report).read()
        paths = read_paths(text)
        if not paths:
            print(f'FAIL {report}: no hold path')
            status = 1
            continue
        rows = {}
        for slack, start, end, arrival, required in paths:
            launch = next((t for t, name, cell in arrival if name.startswith(start + '/')), None)
            if launch is None:
                launch = arrival[0][0]
            capture = required[-1][0] if required else None
            rows.setdefault(level_of(end), []).append(
                (slack * scale, classify(start, end, arrival), launch * scale,
                 None if capture is None else capture * scale, start, end))
        print(f'REPORT {report}: {len(paths)} endpoints')
        for level in sorted(rows):
            entries = sorted(rows[level])
            classes = {}
            for entry in entries:
                classes[entry[1]] = classes.get(entry[1], 0) + 1
            summary = ', '.join(f'{k} {v}' for k, v in sorted(classes.items()))
            print(f'LEVEL {level}: {len(entries)} endpoints ({summary})')
            for slack, cls, launch, capture, start, end in entries[:count]:
                cap = '-' if capture is None else f'{capture:.1f}'
                print(f'  {slack:7.1f} ps  {cls:17s} launch {launch:6.1f} capture {cap:>6s}  {start} -> {end}')
    sys.exit(status)


if __name__ == '__main__':
    main()
