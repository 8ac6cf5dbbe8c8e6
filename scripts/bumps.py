#!/usr/bin/env python3
"""Print the top's bump feed points as the [power] sources of signoff/bsp_top.toml."""

# Each rail has a bump every 43.2 um both ways, on an M9 strap of its own (M9 centres: VDD at 11.88 um and VSS
# at 6.48 um, then every 10.8 um). VSS sits 16.2 um east and 21.6 um north of VDD. Over the strip, whose SRAMs
# and logic draw about 2.4 W/mm2, each rail has a column every 21.6 um. A bump feeds its strap at three points
# 5.4 um apart, which lie under its 16 um pad.
PITCH = 43.2
COLUMNS = 8
ROWS = 7
DIE_NORTH = 297.54
EDGE = 2.0
ORIGINS = {"VDD": (22.68, 17.28), "VSS": (38.88, 38.88)}
STRIP_COLUMNS = {"VDD": [44.28], "VSS": [17.28, 60.48]}


def points(net):
    x0, y0 = ORIGINS[net]
    columns = sorted([x0 + column * PITCH for column in range(COLUMNS)] + STRIP_COLUMNS[net])
    for row in range(ROWS):
        for x in columns:
            for offset in (-5.4, 0.0, 5.4):
                y = y0 + row * PITCH + offset
                if EDGE <= y <= DIE_NORTH - EDGE:
                    yield x, y


for net in ORIGINS:
    rows = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in points(net)]
    print(f"sources.{net} = [")
    print(",\n".join("  " + ", ".join(rows[start:start + 12]) for start in range(0, len(rows), 12)))
    print("]")
