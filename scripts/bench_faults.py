#!/usr/bin/env python3
"""One-line faults of the RTL that the bench must catch.

A case file lists faults, each a block of lines:

    fault NAME
    file PATH          a file of the design description
    old LINE           the line as the RTL has it, once in the file
    new LINE           the faulty line
    bench TOP FILE     the bench that runs it: its top module and file
    run RUN            the bench run that must catch it
    expect TEXT        text of the failing check that must report it

'prepare' writes, for each fault, a copy of the file with the line replaced
and a file list with that copy in its place and the fault's bench last, and
lists the runs to make, each as the fault's name, the bench's top module and
the run's plusarg.
'verdict' reads each run's log: a fault is caught when its run ends BENCH
FAIL with errors counted and an ERROR line holding the expected text. A
missing log, a run that passes, a run that fails for another reason or an
unparsed end fails the check.
"""
import argparse
import json
import os
import re
import sys

KEYS = ("fault", "file", "old", "new", "bench", "run", "expect")


def read_cases(path):
    faults = []
    current = None
    for number, raw in enumerate(open(path), 1):
        line = raw.rstrip("\n")
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, value = line.partition(" ")
        value = value.strip()
        if key not in KEYS or not value:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        if key == "fault":
            current = {"fault": value}
            faults.append(current)
        elif current is None or key in current:
            raise ValueError(f"{path}:{number}: '{key}' outside a fault block or given twice")
        else:
            current[key] = value
    for fault in faults:
        missing = [key for key in KEYS if key not in fault]
        if missing:
            raise ValueError(f"{path}: fault {fault['fault']} lacks {', '.join(missing)}")
        if len(fault["bench"].split()) != 2:
            raise ValueError(f"{path}: fault {fault['fault']}: bench wants a top module and a file")
        if fault["old"] == fault["new"]:
            raise ValueError(f"{path}: fault {fault['fault']} changes nothing")
    names = [fault["fault"] for fault in faults]
    if not faults or len(set(names)) != len(names):
        raise ValueError(f"{path}: no faults, or a name given twice")
    return faults


def prepare(arguments):
    faults = read_cases(arguments.cases)
    files = json.load(open(arguments.design))["files"]
    runs = []
    for fault in faults:
        if fault["file"] not in files:
            print(f"FAIL: {fault['file']} is not in {arguments.design}")
            return 1
        top, bench = fault["bench"].split()
        if not os.path.isfile(bench):
            print(f"FAIL: no bench file {bench}")
            return 1
        folder = os.path.join(arguments.out, fault["fault"])
        os.makedirs(folder, exist_ok=True)
        lines = open(fault["file"]).read().split("\n")
        hits = [index for index, line in enumerate(lines) if line.strip() == fault["old"]]
        if len(hits) != 1:
            print(f"FAIL: {len(hits)} lines of {fault['file']} read '{fault['old']}'")
            return 1
        indent = lines[hits[0]][: len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
        lines[hits[0]] = indent + fault["new"]
        copy = os.path.join(folder, os.path.basename(fault["file"]))
        open(copy, "w").write("\n".join(lines))
        listed = [copy if path == fault["file"] else path for path in files]
        with open(os.path.join(folder, "files.f"), "w") as out:
            for path in arguments.models + listed + [bench]:
                out.write(os.path.abspath(path) + "\n")
        print(f"{fault['fault']}: {fault['file']} line {hits[0] + 1} now reads '{fault['new']}', run {fault['run']} of {top}")
        runs.append(f"{fault['fault']} {top} +test={fault['run']}")
    open(os.path.join(arguments.out, "runs.txt"), "w").write("\n".join(runs) + "\n")
    return 0


def verdict(arguments):
    faults = read_cases(arguments.cases)
    failed = 0
    for fault in faults:
        log = os.path.join(arguments.out, fault["fault"] + ".log")
        if not os.path.exists(log):
            print(f"FAIL {fault['fault']}: no log {log}")
            failed += 1
            continue
        text = open(log).read()
        summary = re.search(r"^(\d+) checks, (\d+) errors,", text, re.M)
        ends = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
        errors = [line for line in re.findall(r"^ERROR.*$", text, re.M) if fault["expect"] in line]
        if summary is None or not ends:
            print(f"FAIL {fault['fault']}: run {fault['run']} ended without its summary, see {log}")
            failed += 1
        elif ends[-1] == "PASS" or int(summary.group(2)) == 0:
            print(f"FAIL {fault['fault']}: survives, run {fault['run']} passed with {summary.group(1)} checks")
            failed += 1
        elif not errors:
            print(f"FAIL {fault['fault']}: run {fault['run']} failed, but no error names '{fault['expect']}', see {log}")
            failed += 1
        else:
            print(f"caught {fault['fault']}: run {fault['run']}, {summary.group(2)} errors, first: {errors[0]}")
    if failed:
        print(f"BENCH FAULTS FAIL: {failed} of {len(faults)} not caught as listed")
        return 1
    print(f"BENCH FAULTS PASS: {len(faults)} of {len(faults)} caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--cases", required=True)
    first.add_argument("--design", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--models", nargs="*", default=[])
    first.set_defaults(action=prepare)
    last = commands.add_parser("verdict")
    last.add_argument("--cases", required=True)
    last.add_argument("--out", required=True)
    last.set_defaults(action=verdict)
    arguments = parser.parse_args()
    try:
        return arguments.action(arguments)
    except (OSError, ValueError) as problem:
        print(f"FAIL: {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
