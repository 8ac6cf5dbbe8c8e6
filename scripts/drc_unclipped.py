#!/usr/bin/env python3
"""Checks GCUT.AUX.1, M2.A.1, M3.A.1 and M4.W.5 of the kit's DRC deck on the whole GDS, without windows."""

# The sign-off DRC cuts a large die into 10 um windows. A window edge that falls between a gate and its site
# edge leaves a GCUT sliver without its gate, and one that cuts a wire leaves a short M2, M3 or M4 piece, so
# these four rules fail at window edges. This script holds the same four rules on the uncut layout.

import argparse
import sys

import klayout.db as db

GATE = (7, 0)
GCUT = (10, 0)
M2 = (20, 0)
M3 = (30, 0)
M4 = (40, 0)
MIN_AREA_UM2 = 0.000504
MIN_M4_HORIZONTAL_UM = 0.044


def region(layout, top, store, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return None
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    units = layout.dbu

    layers = {name: region(layout, top, store, layer)
              for name, layer in (("gate", GATE), ("gcut", GCUT), ("m2", M2), ("m3", M3), ("m4", M4))}
    missing = [name for name, shapes in layers.items() if shapes is None or shapes.is_empty()]
    if missing:
        print("FAIL: the GDS has no shapes on %s" % ", ".join(missing))
        return 1

    results = {
        "GCUT.AUX.1": layers["gcut"].not_interacting(layers["gate"]),
        "M2.A.1": layers["m2"].merged().with_area(0, int(MIN_AREA_UM2 / units / units), False),
        "M3.A.1": layers["m3"].merged().with_area(0, int(MIN_AREA_UM2 / units / units), False),
        "M4.W.5": layers["m4"].width_check(int(round(MIN_M4_HORIZONTAL_UM / units)), False,
                                           db.Metrics.Projection).edges().with_angle(90, False),
    }

    failed = 0
    for rule, markers in results.items():
        count = markers.count()
        where = ""
        if count:
            failed += 1
            box = markers.bbox()
            where = " first near (%.3f, %.3f)" % (box.left * units, box.bottom * units)
        print("check: %s %d markers%s %s" % (rule, count, where, "WRONG" if count else "ok"))
    if failed:
        print("FAIL: %d of %d rules break on the uncut layout" % (failed, len(results)))
        return 1
    print("PASS: GCUT.AUX.1, M2.A.1, M3.A.1 and M4.W.5 hold on the uncut layout of %s" % top.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
