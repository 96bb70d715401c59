#!/usr/bin/env python3
"""Copies a source file with one exact line replaced, for the bad inputs of
the project's checks. Fails unless the line occurs exactly once."""
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: replace_line.py SOURCE COPY OLD NEW")
        return 2
    source, copy, old, new = sys.argv[1:]
    text = open(source).read()
    lines = text.split("\n")
    hits = [index for index, line in enumerate(lines) if line.strip() == old.strip()]
    if len(hits) != 1:
        print(f"FAIL: {len(hits)} lines of {source} read '{old.strip()}'")
        return 1
    indent = lines[hits[0]][: len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
    lines[hits[0]] = indent + new.strip()
    open(copy, "w").write("\n".join(lines))
    print(f"{copy}: line {hits[0] + 1} now reads '{new.strip()}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
