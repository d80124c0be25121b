#!/usr/bin/env python3
# Scale a SPEF's capacitance
#
# Sign-off derives its slow and fast corners from the kit's nominal extraction
# rules by scaling every ground and coupling capacitance, and leaves the
# resistance alone. This script does the same to a SPEF file, so that the
# flow times its corners on the same parasitics.
# Usage: scale_spef.py IN.spef OUT.spef FACTOR

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
nets = 0
values = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("*"):
            fields = line.split()
            keyword = fields[0]
            if keyword == "*D_NET":
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                section = keyword
        elif section == "*CAP" and line.strip():
            fields = line.split()
            if len(fields) not in (3, 4):
                raise SystemExit(f"scale_spef: unread capacitance line: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            values += 1
        out.write(line)
if nets == 0:
    raise SystemExit(f"scale_spef: no nets in {source}")
print(f"scale_spef: {nets} nets, {values} capacitances times {factor} in {target}")
