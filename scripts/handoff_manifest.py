#!/usr/bin/env python3
"""Sign-off run of each hand-off level, held to the layout it hands off, and the manifest of the views."""

import argparse
import collections
import hashlib
import json
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_verdict(arguments):
    """Checks that the run was made on these files and returns its verdict line, or the faults found."""
    run = pathlib.Path(arguments.run) if arguments.run else None
    if run is None or not (run / "report.json").is_file():
        return None, [f"no sign-off run of {arguments.level} with a report.json ({arguments.run or 'none found'})"]
    try:
        report = json.loads((run / "report.json").read_text())
        inputs = report["inputs"]
        verdict = report["verdict"]
        statuses = collections.Counter(check["status"] for check in report["checks"].values())
        top = report["top"]
        not_run = len(report["not_run"])
    except (ValueError, KeyError, TypeError) as error:
        return None, [f"{run}/report.json not read: {error!r}"]

    faults = []
    if top != arguments.level:
        faults.append(f"{run} signs off {top}, not {arguments.level}")

    # The layout must be the one signed off. Files that the run lists must match, and the DEF and views must be listed.
    notes = []
    for path, required in [(arguments.layout, True), (arguments.gds, False)] + [(view, True) for view in arguments.views]:
        if not pathlib.Path(path).is_file():
            faults.append(f"missing {path}")
        elif path not in inputs:
            if required:
                faults.append(f"{run} does not list {path}")
            else:
                notes.append(f"{pathlib.Path(path).name} not among its inputs")
        elif inputs[path] != sha256(path):
            faults.append(f"{run} was made on another {path} (sha256 {inputs[path][:12]}, now {sha256(path)[:12]})")

    for corner in ("SS", "FF"):
        if not (run / "parasitics" / f"{corner}.spef").is_file():
            faults.append(f"missing {run}/parasitics/{corner}.spef")
    if not (run / "layout" / "final.odb").is_file():
        faults.append(f"missing {run}/layout/final.odb")

    counts = ", ".join(f"{count} {status}" for status, count in sorted(statuses.items()))
    line = f"{arguments.level}: {run} SIGNOFF {verdict} ({counts}; {not_run} checks not run)"
    if notes:
        line += f"; {'; '.join(notes)}"
    return line, faults


def runs(arguments):
    line, faults = run_verdict(arguments)
    for fault in faults:
        print(f"handoff: {fault}", file=sys.stderr)
    if faults:
        return 1
    print(line)
    with open(arguments.out, "a") as out:
        out.write(line + "\n")
    return 0


def git(*command):
    return subprocess.run(("git",) + command, check=True, capture_output=True, text=True).stdout


def manifest(arguments):
    root = pathlib.Path(arguments.root)
    sources = dict(line.rstrip("\n").split("\t", 1) for line in open(arguments.sources) if line.strip())
    files = sorted(path for path in root.rglob("*") if path.is_file() and path.name != pathlib.Path(arguments.out).name)
    changed = [line for line in git("status", "--porcelain").splitlines() if line]
    state = "clean" if not changed else f"dirty, {len(changed)} changed or untracked files"

    lines = [
        "Dronero-BSP hand-off views",
        "",
        f"commit {git('rev-parse', 'HEAD').strip()} ({state})",
        "",
        "Sign-off runs",
    ]
    lines += [line.rstrip("\n") for line in open(arguments.runs) if line.strip()]
    lines += ["", f"{'sha256':64}  {'bytes':>11}  {'file':34}  from"]
    total = 0
    for path in files:
        name = str(path.relative_to(root))
        if name not in sources:
            print(f"handoff: {name} has no recorded source", file=sys.stderr)
            return 1
        size = path.stat().st_size
        total += size
        lines.append(f"{sha256(path)}  {size:>11}  {name:34}  {sources[name]}")
    lines += ["", f"{len(files)} files, {total} bytes"]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files, {total / 1e6:.1f} MB, commit {state}, {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("runs")
    check.add_argument("--level", required=True)
    check.add_argument("--run", default="")
    check.add_argument("--layout", required=True)
    check.add_argument("--gds", required=True)
    check.add_argument("--views", nargs="*", default=[])
    check.add_argument("--out", required=True)

    listing = commands.add_parser("manifest")
    listing.add_argument("--root", required=True)
    listing.add_argument("--sources", required=True)
    listing.add_argument("--runs", required=True)
    listing.add_argument("--out", required=True)

    arguments = parser.parse_args()
    return runs(arguments) if arguments.command == "runs" else manifest(arguments)


if __name__ == "__main__":
    sys.exit(main())
