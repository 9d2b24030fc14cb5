#!/usr/bin/env python3
"""Area report of a routed block from its final DEF and netlist.

Prints the utilization (cells and tap cells over the core, filler and decap
cells left out) and the hold buffers grouped by where their chain starts:
each buffer named hold* is traced back through the buffers before it to the
first pin that is not a buffer output (a port, a scan flop or another cell).

usage: area_report.py DEF NETLIST LEF...
"""

import collections
import re
import sys


def cell_sizes(lefs):
    size = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r'\s*MACRO\s+(\S+)', line)
                if found:
                    macro = found.group(1)
                found = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if found and macro:
                    size[macro] = float(found.group(1)) * float(found.group(2))
    return size


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_text = open(sys.argv[1]).read()
    netlist = open(sys.argv[2]).read()
    size = cell_sizes(sys.argv[3:])
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', def_text).group(1))
    components = def_text[def_text.index('\nCOMPONENTS'):def_text.index('END COMPONENTS')]
    cells = 0.0
    fill = 0.0
    unknown = set()
    for inst, master in re.findall(r'^\s*-\s+(\S+)\s+(\S+)', components, re.M):
        if master not in size:
            unknown.add(master)
        elif re.match(r'(FILLER|DECAP)', master):
            fill += size[master]
        else:
            cells += size[master]
    if unknown:
        sys.exit('area report: FAIL, no size for ' + ' '.join(sorted(unknown)))
    rows = re.findall(r'^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0', def_text, re.M)
    if not rows:
        sys.exit('area report: FAIL, no ROW in the DEF')
    x0 = min(int(r[0]) for r in rows)
    y0 = min(int(r[1]) for r in rows)
    x1 = max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows)
    heights = sorted(set(int(r[1]) for r in rows))
    pitch = heights[1] - heights[0] if len(heights) > 1 else 0
    y1 = max(heights) + pitch
    core_area = (x1 - x0) * (y1 - y0) / units / units
    print(f'core (rows) {(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um = {core_area:.1f} um2')
    print(f'cells and taps {cells:.1f} um2, filler and decap {fill:.1f} um2')
    print(f'utilization {100 * cells / core_area:.1f}%')

    # Hold buffers by the start of their chain
    driver = {}
    instances = {}
    for master, inst, body in re.findall(r'^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);', netlist, re.M | re.S):
        pins = {p: n.strip() for p, n in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        instances[inst] = (master, pins)
        for pin, net in pins.items():
            if pin in ('Y', 'QN', 'Q', 'GCLK'):
                driver[net] = inst
    hold = {i for i in instances if i.lstrip('\\').startswith('hold')}

    def start(inst):
        while True:
            net = instances[inst][1].get('A')
            source = driver.get(net)
            if source is None:
                return 'port ' + re.sub(r'\[\d+\]', '[*]', net or '?')
            if source in hold or source.lstrip('\\').startswith(('input', 'port_buffer')):
                inst = source
                continue
            master = instances[source][0]
            return 'scan flop output' if master.startswith('SDF') else 'other cell'

    count = collections.Counter()
    area = collections.Counter()
    for inst in hold:
        group = start(inst)
        count[group] += 1
        area[group] += size.get(instances[inst][0], 0.0)
    print(f'hold buffers {len(hold)}, {sum(area.values()):.1f} um2')
    for group, number in count.most_common():
        print(f'  {group:30s} {number:6d} {area[group]:8.1f} um2')


if __name__ == '__main__':
    main()
