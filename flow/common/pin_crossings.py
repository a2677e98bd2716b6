#!/usr/bin/env python3
"""Nets whose M1 wiring crosses one of their own cells' horizontal M1 pin bars.

Usage: pin_crossings.py DEF OUT LEF...

Reads the placed cells, their pins and the routed M1 wiring of every signal net from DEF, and the cells' M1
pin shapes from the LEF files. A net is listed in OUT, one name a line, where its M1 metal (wires, vias'
M1 landings and patches) overlaps a horizontal M1 bar of a pin that it connects to and stands out of the bar
by more than MARGIN on both sides across it: the router took the net across the pin on M1 between two vias,
which widens the metal over the cell's V0 beneath the bar. On release 1.2's first shrunk tile such a crossing
broke the rule V0.M1.AUX.3 (a V0 as wide as its M1) at sign-off. A via landing centred on a bar stands out
by 2 nm on each side and is not listed. The script writes each crossing and the count of cells, nets and
crossings to stdout; it stops on a cell or pin that it cannot find in the LEF files or a wire line that it
cannot read.
"""
import re
import sys

MARGIN = 2          # nm beyond the bar on each side that a crossing must exceed
M1_HALF_WIDTH = 9   # nm: ASAP7's M1 wires are 18 nm wide, their ends extended by half the width
VIA12_M1 = (9, 11)  # nm: half extents of VIA12's M1 landing in x and y


def read_lef_pins(paths):
    """{master: (width, height, {pin: [horizontal M1 rects in nm]})}"""
    masters = {}
    for path in paths:
        macro = pin = layer = None
        size = (0, 0)
        pins = {}
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro, pins, size = words[1], {}, (0, 0)
            elif macro and words[0] == 'SIZE':
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif macro and words[0] == 'PIN':
                pin, layer = words[1], None
                pins[pin] = []
            elif macro and pin and words[0] == 'LAYER':
                layer = words[1]
            elif macro and pin and layer == 'M1' and words[0] == 'RECT':
                x1, y1, x2, y2 = (round(float(w) * 1000) for w in words[1:5])
                if x2 - x1 > y2 - y1:
                    pins[pin].append((x1, y1, x2, y2))
            elif macro and words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = layer = None
                elif words[1] == macro:
                    masters[macro] = (size[0], size[1], pins)
                    macro = None
    return masters


def place(rect, origin, orient, size):
    """A cell rect moved to its place; DEF's location is the lower left of the placed outline."""
    x1, y1, x2, y2 = rect
    w, h = size
    ox, oy = origin
    if orient == 'N':
        box = (x1, y1, x2, y2)
    elif orient == 'FS':
        box = (x1, h - y2, x2, h - y1)
    elif orient == 'S':
        box = (w - x2, h - y2, w - x1, h - y1)
    elif orient == 'FN':
        box = (w - x2, y1, w - x1, y2)
    else:
        raise SystemExit(f'pin_crossings: orientation {orient} not handled')
    return (box[0] + ox, box[1] + oy, box[2] + ox, box[3] + oy)


def m1_shapes(lines, net):
    """M1 rects of a net's routing lines, in DEF units."""
    shapes = []
    for line in lines:
        body = re.sub(r'^\s*(\+ ROUTED|NEW)\s+', '', line).rstrip(' ;\n')
        # A taper (the default rule near pins on a net with a non-default rule) draws M1 as any other wire.
        body = re.sub(r'^(\S+) TAPER ', r'\1 ', body)
        if not body.startswith('M1 '):
            continue
        m = re.fullmatch(r'M1 \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)', body)
        if m:
            x, y = int(m.group(1)), int(m.group(2))
            x2 = x if m.group(3) == '*' else int(m.group(3))
            y2 = y if m.group(4) == '*' else int(m.group(4))
            e = M1_HALF_WIDTH
            shapes.append((min(x, x2) - e, min(y, y2) - e, max(x, x2) + e, max(y, y2) + e))
            continue
        m = re.fullmatch(r'M1 \( (-?\d+) (-?\d+) \) VIA12', body)
        if m:
            x, y = int(m.group(1)), int(m.group(2))
            shapes.append((x - VIA12_M1[0], y - VIA12_M1[1], x + VIA12_M1[0], y + VIA12_M1[1]))
            continue
        m = re.fullmatch(r'M1 \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', body)
        if m:
            x, y, a, b, c, d = (int(g) for g in m.groups())
            shapes.append((x + a, y + b, x + c, y + d))
            continue
        m = re.fullmatch(r'M1 \( (-?\d+) (-?\d+) \) VIA\w*', body)
        if m:
            continue
        raise SystemExit(f'pin_crossings: net {net}: cannot read the wire line "{line.strip()}"')
    return shapes


def crosses(bar, shapes):
    """True where the net's M1 over the bar's x span stands out of it by more than MARGIN below and above."""
    bx1, by1, bx2, by2 = bar
    below = above = False
    for x1, y1, x2, y2 in shapes:
        if x2 <= bx1 or x1 >= bx2 or y2 <= by1 or y1 >= by2:
            continue
        # Only metal that touches the bar joins it; a shape standing out of the bar counts on that side.
        if y1 < by1 - MARGIN:
            below = True
        if y2 > by2 + MARGIN:
            above = True
    return below and above


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    def_path, out_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    masters = read_lef_pins(lefs)
    cells = {}
    section = None
    nets = []
    current = None
    with open(def_path) as f:
        for line in f:
            if line.startswith('UNITS DISTANCE MICRONS'):
                if int(line.split()[3]) != 1000:
                    raise SystemExit('pin_crossings: expects 1000 DEF units a micron')
            if line.startswith('COMPONENTS'):
                section = 'components'
                continue
            if line.startswith('NETS'):
                section = 'nets'
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
                continue
            if section == 'components':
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
    listed = []
    crossings = 0
    for net in nets:
        name = net['head'].split()[1]
        shapes = m1_shapes(net['wires'], name)
        if not shapes:
            continue
        for inst, pin in re.findall(r'\( (\S+) (\S+) \)', net['head']):
            if inst == 'PIN':
                continue
            if inst not in cells:
                raise SystemExit(f'pin_crossings: net {name}: cell {inst} not among the components')
            master, origin, orient = cells[inst]
            if master not in masters:
                if master.startswith(('fakeram', 'fakeregfile', 'rtr_part')):
                    continue
                raise SystemExit(f'pin_crossings: cell {inst}: master {master} not in the LEF files')
            width, height, pins = masters[master]
            if pin not in pins:
                raise SystemExit(f'pin_crossings: cell {inst}: pin {pin} not in {master}')
            for bar in pins[pin]:
                placed = place(bar, origin, orient, (width, height))
                if crosses(placed, shapes):
                    crossings += 1
                    print(f'pin_crossings: {name} crosses {inst}/{pin} at '
                          f'({placed[0] / 1000:.3f}, {placed[1] / 1000:.3f}) um')
                    if not listed or listed[-1] != name:
                        listed.append(name)
    with open(out_path, 'w') as out:
        out.writelines(n + '\n' for n in listed)
    print(f'pin_crossings: {len(cells)} cells, {len(nets)} nets, {crossings} crossings on {len(listed)} nets')


if __name__ == '__main__':
    main()
