# Wire length of the revision's changed nets
# Run from the repository root after make revision; writes to standard output.

import re

BUILD = "build/rotator"
REVISION = "build/rotator_rev1"


def read_nets(path, names):
    """Return the DEF entries of the named nets."""
    entries = {}
    name = None
    lines = []
    in_nets = False
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("    - ") or line.startswith("END NETS"):
            if name in names:
                entries[name] = "".join(lines)
            if line.startswith("END NETS"):
                break
            name = line.split()[1]
            lines = []
        lines.append(line)
    return entries


def lengths(entry):
    """Return the wire length of a DEF entry by layer, in um."""
    total = {}
    for statement in re.split(r"\+ ROUTED |\n\s+NEW ", entry)[1:]:
        layer = statement.split()[0]
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous:
                total[layer] = total.get(layer, 0) + (abs(x - previous[0]) + abs(y - previous[1])) / 1000
            previous = (x, y)
    return total


def describe(total):
    layers = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(total.items())) or "-"
    return f"{sum(total.values()):7.1f} um ({layers})"


names = [line.strip() for line in open(f"{REVISION}/revision_nets.txt")]
before = read_nets(f"{BUILD}/final.def", set(names))
after = read_nets(f"{REVISION}/final.def", set(names))
for name in names:
    old = lengths(before[name]) if name in before else {}
    new = lengths(after[name])
    print(f"{name.replace(chr(92), ''):48s} release 1.1 {describe(old)}  revision 1 {describe(new)}")
