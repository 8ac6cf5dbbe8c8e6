#!/usr/bin/env python3
"""Read-back of a hand-off GDS in KLayout."""

import argparse
import sys

import klayout.db as db


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def check(arguments):
    layout = read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        return False, f"top cells {tops}, expected {arguments.top}"
    top = layout.cell(arguments.top)
    shapes = sum(shape_count(layout, cell) for cell in layout.each_cell())
    box = top.dbbox()
    detail = (f"top cell {arguments.top}, {box.width():.2f} x {box.height():.2f} um, "
              f"{layout.cells()} cells, {shapes:,} shapes")
    if shapes == 0 or box.empty():
        return False, detail
    if not arguments.partition:
        return True, detail

    # The merged partition must carry its own geometry, not an empty reference.
    name = arguments.partition_cell
    cell = layout.cell(name)
    if cell is None:
        return False, f"{detail}, no cell {name}"
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    alone = read(arguments.partition)
    reference = alone.cell(name)
    if reference is None:
        return False, f"{detail}, {arguments.partition} has no cell {name}"
    own = shape_count(layout, cell)
    expected = shape_count(alone, reference)
    called = {alone.cell(index).name for index in reference.called_cells()}
    absent = sorted(called - {layout.cell(index).name for index in cell.called_cells()})
    detail += (f"; {name} placed {placed} times, {own:,} shapes of its own against {expected:,} "
               f"in the partition's GDS, {len(called) - len(absent)} of {len(called)} subcells")
    good = (placed == arguments.instances and own == expected and own > 0 and not absent
            and cell.dbbox() == reference.dbbox())
    return good, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--reader", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--partition", help="GDS of a partition that the top must contain")
    parser.add_argument("--partition-cell")
    parser.add_argument("--instances", type=int, default=0)
    arguments = parser.parse_args()

    try:
        good, detail = check(arguments)
    except Exception as error:  # every reader fault, a truncated file among them, fails the view
        good, detail = False, f"read failed: {error}".replace("\n", " ")
    verdict = "PASS" if good else "FAIL"
    with open(arguments.result, "a") as result:
        result.write(f"{arguments.view}\t{arguments.reader}\t{verdict}\t{detail}\n")
    print(f"handoff {arguments.view}: {verdict}, {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
