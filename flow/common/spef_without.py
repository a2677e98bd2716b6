"""Copy a SPEF file without the D_NET sections of some nets.

NETS_FILE holds one net name a line, as the layout database names it. Names on both sides may carry
escapes, and names in the SPEF file may be indices of its *NAME_MAP; both are resolved. A listed net that
the file does not hold stops the copy with exit 1, so that a misspelt or renamed net cannot pass unnoticed.

    python3 flow/common/spef_without.py NETS_FILE IN.spef OUT.spef
"""
import sys


def plain(name):
    """A SPEF name without its escapes."""
    return name.replace('\\', '')


def main(nets_file, source, target):
    with open(nets_file) as listing:
        wanted = {plain(line.strip()) for line in listing if line.strip()}
    names = {}
    dropped = set()
    in_map = False
    skipping = False
    with open(source) as spef, open(target, 'w') as out:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
            elif in_map and line.startswith('*') and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, _, name = line.strip().partition(' ')
                names[index] = plain(name.strip())
            if line.startswith('*D_NET '):
                token = line.split()[1]
                net = names.get(token, plain(token))
                skipping = net in wanted
                if skipping:
                    dropped.add(net)
            if not skipping:
                out.write(line)
            elif line.startswith('*END'):
                skipping = False
    missing = sorted(wanted - dropped)
    if missing:
        sys.stderr.write(f"spef_without: {len(missing)} listed nets are not in {source}: {' '.join(missing[:10])}\n")
        return 1
    print(f"spef_without: {len(dropped)} nets taken out of {source}")
    return 0


if __name__ == '__main__':
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
