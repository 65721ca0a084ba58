import re
import sys

import pya

via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55}

# The stream warns and goes on where it finds no LEF, so that the router's vias
# are lost. Only two kinds of warning are expected, for the DEF's finer grid and
# for routing blockages (the tile's M6 corridors, the top's keep-out and tile
# obstructions), which belong to the database and not to the mask.
expected = [
    r"DEF UNITS does not match reader DBU",
    r"No mapping for layer 'M\d', purpose 'BLK'",
]

failures = []
with open(log) as stream_log:
    for line in stream_log:
        if "Warning" in line and not any(re.search(pattern, line) for pattern in expected):
            failures.append(line.strip())
if failures:
    print(f"[ERROR] {len(failures)} unexpected warnings in {log}, the first: {failures[0]}")

layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    print(f"[ERROR] {gds} has no cell {top}")
    sys.exit(1)

# standard cells stay instances
instances = sum(1 for _ in cell.each_inst())
print(f"[INFO] {top}: {instances} instances")
if instances == 0:
    failures.append("no instances")

for name, number in via_layers.items():
    index = layout.find_layer(number, 0)
    shapes = 0
    if index is not None:
        shapes = sum(1 for _ in cell.begin_shapes_rec(index).each())
    print(f"[INFO] {name}: {shapes} shapes")
    if shapes == 0:
        failures.append(f"no {name} shapes")

if failures:
    print(f"[ERROR] {gds} is not the database's layout: {len(failures)} faults")
    sys.exit(1)
