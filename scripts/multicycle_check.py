#!/usr/bin/env python3
"""The runs of a design's bench, and the verdict of the loop sequencer's
two-cycle path checker over them.

usage:
  multicycle_check.py runs DESIGN        one line per run of the bench: name, plusargs
  multicycle_check.py bench DESIGN       the bench's top file
  multicycle_check.py verdict DIR NAME.. verdict over DIR/NAME.log and DIR/NAME.status

A run passes when it exits 0, its log has the checker's closing line and
no capture in the cycle after a magnitude load. The check passes when
every run passes and the runs together count at least one magnitude load
and one capture, so that a checker bound to nothing, or runs that never
serve a channel, cannot pass.
"""
import json
import re
import sys

CHECKED = re.compile(r"MULTICYCLE CHECKED: (\S+), (\d+) magnitude loads, (\d+) captures")


def bench(design_path):
    with open(design_path) as source:
        return json.load(source)["bench"]


def runs(design_path):
    lines = []
    for plusargs in bench(design_path)["plusargs"]:
        found = re.search(r"\+test=(\w+)", plusargs)
        if not found:
            raise ValueError(f"{design_path}: a bench run without +test=: {plusargs!r}")
        lines.append(f"{found.group(1)} {plusargs}")
    if not lines:
        raise ValueError(f"{design_path}: the bench has no runs")
    names = [line.split()[0] for line in lines]
    if len(set(names)) != len(names):
        raise ValueError(f"{design_path}: two bench runs share a name")
    return lines


def verdict(folder, names):
    failed = 0
    loads = 0
    captures = 0
    for name in names:
        try:
            with open(f"{folder}/{name}.status") as status_file:
                status = status_file.read().strip()
            with open(f"{folder}/{name}.log", errors="replace") as log_file:
                log = log_file.read()
        except OSError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        checked = CHECKED.search(log)
        if "MULTICYCLE FAIL" in log:
            line = next(line for line in log.splitlines() if "MULTICYCLE FAIL" in line)
            print(f"FAIL {name}: {line.strip()}")
            failed += 1
        elif status != "0":
            print(f"FAIL {name}: the run exited with {status}, see {folder}/{name}.log")
            failed += 1
        elif not checked:
            print(f"FAIL {name}: no checker line in {folder}/{name}.log, so the checker was not bound")
            failed += 1
        else:
            loads += int(checked.group(2))
            captures += int(checked.group(3))
            print(f"PASS {name}: {checked.group(2)} magnitude loads, {checked.group(3)} captures")
    if not names:
        print("FAIL: no runs")
        failed += 1
    elif loads == 0 or captures == 0:
        print(f"FAIL: the runs count {loads} magnitude loads and {captures} captures, so nothing was checked")
        failed += 1
    result = "FAIL" if failed else "PASS"
    print(f"{result} two-cycle paths: {len(names)} runs, {loads} magnitude loads, {captures} captures, "
          f"{failed} failures")
    return 1 if failed else 0


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("runs", "bench", "verdict"):
        sys.exit(__doc__)
    command = sys.argv[1]
    try:
        if command == "runs":
            print("\n".join(runs(sys.argv[2])))
        elif command == "bench":
            files = bench(sys.argv[2])["files"]
            if len(files) != 1:
                raise ValueError(f"{sys.argv[2]}: the bench has {len(files)} top files, not one")
            print(files[0])
        else:
            sys.exit(verdict(sys.argv[2], sys.argv[3:]))
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"multicycle_check: {error}")


if __name__ == "__main__":
    main()
