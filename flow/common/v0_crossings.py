#!/usr/bin/env python3
"""Where a net's M1 crosses one of its own pins' bars, does the crossing metal lie over a V0 of the cell?

Usage: v0_crossings.py DEF LEF... -- GDS...   (run with a Python that has the klayout module)

A reading, not a check: for each crossing that flow/common/pin_crossings.py finds in DEF (the cells' LEF
files give the pin bars), the cell's V0 shapes (layer 18/0) are read from the kit's cell GDS files and
placed as the cell is. Each crossing is printed as 'over V0' where the net's M1 that stands out of the bar
overlaps a V0 under the bar, 'at a V0 edge' where that metal only touches one, and 'no V0' otherwise. The
first is the pattern of release 1.2's first shrunk tile's V0.M1.AUX.3 marker (a V0 as wide as its M1).
Stops on a cell that no GDS holds.
"""
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_crossings as pc  # noqa: E402

V0 = (18, 0)


def cell_v0s(layouts, master):
    for layout in layouts:
        cell = layout.cell(master)
        if cell is not None:
            layer = layout.layer(*V0)
            dbu = layout.dbu * 1000
            return [(round(s.bbox().left * dbu), round(s.bbox().bottom * dbu),
                     round(s.bbox().right * dbu), round(s.bbox().top * dbu)) for s in cell.shapes(layer).each()]
    raise SystemExit(f'v0_crossings: no GDS holds cell {master}')


def main():
    if '--' not in sys.argv:
        raise SystemExit(__doc__)
    split = sys.argv.index('--')
    def_path, lefs, gds_paths = sys.argv[1], sys.argv[2:split], sys.argv[split + 1:]
    masters = pc.read_lef_pins(lefs)
    layouts = []
    for path in gds_paths:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    cells, nets = {}, []
    section, current = None, None
    for line in open(def_path):
        if line.startswith('COMPONENTS'):
            section = 'components'
        elif line.startswith('NETS'):
            section = 'nets'
        elif line.startswith('END COMPONENTS') or line.startswith('END NETS'):
            section = None
        elif section == 'components':
            m = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if m:
                cells[m.group(1)] = (m.group(2), (int(m.group(3)), int(m.group(4))), m.group(5))
        elif section == 'nets':
            if re.match(r'\s*- ', line):
                current = {'head': line, 'wires': [], 'routed': False}
                nets.append(current)
            elif current is not None:
                if '+ ROUTED' in line or line.lstrip().startswith('NEW'):
                    current['routed'] = True
                    current['wires'].append(line)
                elif not current['routed']:
                    current['head'] += line
    counts = {'over V0': 0, 'at a V0 edge': 0, 'no V0': 0}
    for net in nets:
        name = net['head'].split()[1]
        shapes = pc.m1_shapes(net['wires'], name)
        if not shapes:
            continue
        for inst, pin in re.findall(r'\( (\S+) (\S+) \)', net['head']):
            if inst == 'PIN' or inst not in cells:
                continue
            master, origin, orient = cells[inst]
            if master not in masters or pin not in masters[master][2]:
                continue
            width, height, pins = masters[master]
            for bar in pins[pin]:
                placed = pc.place(bar, origin, orient, (width, height))
                if not pc.crosses(placed, shapes):
                    continue
                v0s = [pc.place(v, origin, orient, (width, height)) for v in cell_v0s(layouts, master)]
                under = [v for v in v0s if v[0] < placed[2] and v[2] > placed[0] and v[1] < placed[3] and v[3] > placed[1]]
                # The net's metal that touches the bar and stands out of it across the bar.
                out = [s for s in shapes if not (s[2] <= placed[0] or s[0] >= placed[2] or s[3] <= placed[1]
                                                 or s[1] >= placed[3]) and (s[1] < placed[1] or s[3] > placed[3])]
                reading = 'no V0'
                for v in under:
                    for s in out:
                        if s[0] < v[2] and s[2] > v[0]:
                            reading = 'over V0'
                        elif reading == 'no V0' and (s[0] == v[2] or s[2] == v[0]):
                            reading = 'at a V0 edge'
                counts[reading] += 1
                print(f'{name} at {inst}/{pin} ({master}, bar at {placed[0] / 1000:.3f}, {placed[1] / 1000:.3f} um): '
                      f'{reading}')
    print('v0_crossings: ' + ', '.join(f'{n} {k}' for k, n in counts.items()))


if __name__ == '__main__':
    main()
