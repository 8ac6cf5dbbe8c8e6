#!/usr/bin/env python3
"""Static IR drop of the lane and the top added per rail, against the total and each level's share."""

import argparse
import csv
import datetime
import json
import pathlib
import re
import sys

RAILS = ("VDD", "VSS")


def runs_of(signoff, level):
    """Sign-off runs of a level that hold an IR result, newest first."""
    found = []
    for folder in signoff.glob(f"{level}*"):
        if (folder / "report.json").is_file() or list(folder.glob("ir/*.voltage.csv")):
            found.append(folder)
    return sorted(found, key=lambda folder: folder.stat().st_mtime, reverse=True)


def from_report(folder):
    """Drop per rail in % from the items drop/RAIL of the report's ir check."""
    report = folder / "report.json"
    if not report.is_file():
        return {}, None
    data = json.loads(report.read_text())
    check = data.get("checks", {}).get("ir")
    if not check:
        return {}, None
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*(-?[0-9.eE+-]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    return drops, report


def from_voltages(folder, supply):
    """Drop per rail in % from the solver's node voltages, for a run whose report is not written yet."""
    drops = {}
    source = None
    for rail in RAILS:
        path = folder / "ir" / f"{rail}.voltage.csv"
        if not path.is_file():
            continue
        with open(path) as stream:
            volts = [float(row["Voltage"]) for row in csv.DictReader(stream) if row.get("Instance")]
        if not volts:
            continue
        worst = supply - min(volts) if rail == "VDD" else max(volts)
        drops[rail] = 100 * worst / supply
        source = path.parent
    return drops, source


def level_drops(folder, supply):
    drops, source = from_report(folder)
    if not drops:
        drops, source = from_voltages(folder, supply)
    return drops, source


def stamp(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=pathlib.Path, default=pathlib.Path("build/signoff"))
    parser.add_argument("--lane-run", type=pathlib.Path, help="sign-off folder of the lane (default: newest with IR)")
    parser.add_argument("--top-run", type=pathlib.Path, help="sign-off folder of the top (default: newest with IR)")
    parser.add_argument("--total", type=float, default=2.0, help="limit of both levels together, %% of the supply")
    parser.add_argument("--lane-share", type=float, default=0.4)
    parser.add_argument("--top-share", type=float, default=1.6)
    parser.add_argument("--supply", type=float, default=0.7, help="V, for a run that has only its voltage files")
    options = parser.parse_args()

    levels = {"lane": (options.lane_run, "bsp_lane", options.lane_share),
              "top": (options.top_run, "bsp_top", options.top_share)}
    drops = {}
    problems = []
    for name, (folder, design, share) in levels.items():
        if folder is None:
            candidates = [run for run in runs_of(options.signoff, design) if level_drops(run, options.supply)[0]]
            folder = candidates[0] if candidates else None
        if folder is None or not folder.is_dir():
            drops[name] = {}
            problems.append(f"no sign-off run of {design} with an IR result")
            print(f"{name}: no sign-off run of {design} with an IR result")
            continue
        drops[name], source = level_drops(folder, options.supply)
        print(f"{name}: {source or folder} ({stamp(source) if source else 'no IR result'})")
        own_layout = folder / "layout" / "final.def"
        layouts = sorted(options.signoff.glob(f"{design}*/layout/final.def"), key=lambda path: path.stat().st_mtime)
        if own_layout.is_file() and layouts and layouts[-1].stat().st_mtime > own_layout.stat().st_mtime:
            print(f"{name}: note that {layouts[-1].parent.parent} holds a newer layout with no IR result yet")

    print()
    print(f"{'rail':5} {'lane %':>7} {'top %':>7} {'sum %':>7} {'limit':>6}  verdict")
    failed = bool(problems)
    for rail in RAILS:
        lane = drops["lane"].get(rail)
        top = drops["top"].get(rail)
        notes = []
        for name, value in (("lane", lane), ("top", top)):
            share = levels[name][2]
            if value is None:
                notes.append(f"{name} figure missing")
            elif value > share:
                notes.append(f"{name} over its {share}%")
        total = lane + top if lane is not None and top is not None else None
        if total is not None and total > options.total:
            notes.append(f"sum over {options.total}%")
        verdict = "FAIL" if notes else "PASS"
        failed |= bool(notes)
        cells = [f"{value:7.3f}" if value is not None else f"{'-':>7}" for value in (lane, top, total)]
        print(f"{rail:5} {' '.join(cells)} {options.total:6.2f}  {verdict}" + (f" ({', '.join(notes)})" if notes else ""))

    print(f"ir sum: {'FAIL' if failed else 'PASS'} (shares {options.top_share}% top and {options.lane_share}% lane)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
