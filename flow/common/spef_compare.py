"""Compare two SPEF files of one layout net by net.

For clock nets (names holding 'clk') and the other nets apart, prints how many nets both files hold and
the median ratio, second file over first, of each net's total capacitance and of the sum of its
resistors. Used by make extraction-probe-tile to set the flow's extraction beside sign-off's.

    python3 flow/common/spef_compare.py FIRST.spef SECOND.spef
"""
import re
import statistics
import sys


def load(path):
    """Return {net: [total capacitance, resistance sum]} from a SPEF file."""
    nets, names = {}, {}
    net, section = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                match = re.match(r'(\*\d+)\s+(\S+)', line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith('*D_NET'):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]), 0.0]
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith(('*CAP', '*CONN', '*END')):
                section = None
            elif section == 'res':
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3])
    if not nets:
        raise SystemExit(f'spef_compare: no nets read from {path}')
    return nets


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    first, second = load(sys.argv[1]), load(sys.argv[2])
    for label, chosen in (('clock nets', lambda name: 'clk' in name), ('other nets', lambda name: 'clk' not in name)):
        caps, ress = [], []
        for name, (cap, res) in first.items():
            if name not in second or not chosen(name):
                continue
            other_cap, other_res = second[name]
            if cap > 0 and other_cap > 0:
                caps.append(other_cap / cap)
            if res > 0 and other_res > 0:
                ress.append(other_res / res)
        if not caps or not ress:
            raise SystemExit(f'spef_compare: no {label} in both files')
        print(f'spef compare, {label}: {len(caps)} nets in both, second over first: '
              f'capacitance median {statistics.median(caps):.3f}, resistance median {statistics.median(ress):.3f}')


if __name__ == '__main__':
    main()
