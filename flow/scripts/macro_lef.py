"""Writes a run-time copy of a register file's LEF with room to reach its signal pins.

The kit's fakeregfile_128x64 has its M4 signal pins on the west edge (x 0 to 0.024 um) and its
M4 supply bars and blockage start at x 0.048 and 0.1 um. No wire or via can end on such a pin
without breaking M4 spacing, so the bars and the blockage are cut back to CLEARANCE.
"""
import re
import sys

CLEARANCE = 0.300

source, target = sys.argv[1], sys.argv[2]
rect = re.compile(r"^(\s*RECT\s+)([\d.]+)(\s+[\d.]+\s+[\d.]+\s+[\d.]+\s*;)")
lines = []
pin = None
in_blockage = False
layer = None
changed = 0
for line in open(source):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["OBS"]:
        in_blockage = True
    elif words[:1] == ["END"] and (in_blockage or words[1:2] == [pin]):
        pin = None
        in_blockage = False
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    match = rect.match(line)
    if match and layer == "M4" and (pin in ("VDD", "VSS") or in_blockage):
        if float(match.group(2)) < CLEARANCE:
            line = rect.sub(lambda m: f"{m.group(1)}{CLEARANCE:.3f}{m.group(3)}", line)
            changed += 1
    lines.append(line)

if changed == 0:
    sys.exit(f"{source}: no M4 supply bar or blockage within {CLEARANCE} um of the pin edge")
with open(target, "w") as out:
    out.write("".join(lines))
print(f"{target}: {changed} M4 supply and blockage shapes start at {CLEARANCE} um")
