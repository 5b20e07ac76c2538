#!/usr/bin/env python3
"""Counts the global router's congestion markers by direction, by whether the edge has any
capacity, and by the macro (with 0.6 um around it) or core area that holds the marker's centre.
A reading aid for record 052.
    python3 runs/052/markers_over_macros.py route_congestion.rpt build/barv/macros.rpt
"""
import re
import sys
from collections import Counter

report, macros_file = sys.argv[1], sys.argv[2]
macros = []
for line in open(macros_file):
    fields = line.split()
    if fields and fields[0].startswith('u_') and len(fields) >= 7:
        macros.append((fields[0], *map(float, fields[3:7])))
if not macros:
    sys.exit('markers_over_macros: no macro lines in ' + macros_file)
blocks = open(report).read().split('violation type:')[1:]
counts = Counter()
for block in blocks:
    capacity = re.search(r'capacity:(\d+)', block)
    box = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', block)
    if not capacity or not box:
        sys.exit('markers_over_macros: unparsed marker: ' + block[:200])
    x0, y0, x1, y1 = map(float, box.groups())
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    where = 'core'
    for name, mx0, my0, mx1, my1 in macros:
        if mx0 - 0.6 <= cx <= mx1 + 0.6 and my0 - 0.6 <= cy <= my1 + 0.6:
            where = '.'.join(name.split('.')[:2])
            break
    direction = block.split('\n')[0].split()[0]
    counts[(direction, 'capacity 0' if capacity.group(1) == '0' else 'capacity > 0', where)] += 1
for key, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(count, *key)
print('markers', len(blocks))
